# Floorplan plan of the 1.0 GHz grade

# Start from B0's plan
# The grade keeps B0's outline and pins, so what the flow would derive from the synthesized area is fixed here.
source [file dirname [info script]]/plan.tcl

# Outline: B0's core and die as given, not sized from the cell area
# Die 136.242 x 177.120 um with the 2.16 um margins.
set fixed_core {131.922 172.800}

# Pins: every signal pin at B0's edge, layer and position, placed before the macros
set pin_order_file views/b0/store_mshr_pins.txt

# Thresholds: SLVT joins LVT and RVT for logic; registers and the clock tree stay LVT
set cell_vts {LVT RVT SLVT}

# Slew headroom at global route
# The grade's layouts of the up-event mend had 9 pins up to 19 ps over the 320 ps slew limit in sign-off,
# all on one branch of the scan-enable tree (an INVx1 driving seven scan enables and a buffer over 66 um),
# which the functional constraints hold constant, so repair at global route frees the test controls and
# keeps slews 10% below the limit.
set repair_slew_margin 10
set repair_test_controls_free 1
