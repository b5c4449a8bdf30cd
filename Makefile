# Store MSHR unit build

SHELL := /bin/bash
TOP := store_mshr
BUILD := build
THREADS ?= 8

.PHONY: all ci sim model synth floorplan place cts route final views signoff clean

all: final

# tool rules and flow stages
include $(wildcard tools/*.mk)
include $(wildcard model/*.mk)

clean:
	rm -rf $(BUILD)/*
