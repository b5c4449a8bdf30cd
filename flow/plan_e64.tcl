# Floorplan plan of the 64-entry derivative

# Start from B0's plan
source [file dirname [info script]]/plan.tcl

# Outline
# A0's rule on the first synthesis at 64 entries: 8,839.4 um2 of cells with scan flops and 3,464.4 um2 of
# macros at 48% give a core of 85 steps of 2.16 um, a die 4.32 um taller and 1.3 times as tall as wide, and
# the core width inside the side margins, snapped to the site. The outline stays fixed, and the training
# queue of up events later raised the cells to 9,147.2 um2, so the starting utilization is 49.0%.
set fixed_core {140.238 183.600}
set core_utilization 0.490

# Pins: B0's pins in B0's order and layers, west and east at B0's positions, north spread along the edge
# (scripts/compact_pins.py), placed before the macros
set pin_order_file flow/e64_pins.txt

# Regions
# B0's bands and channels; the MSHR region takes the added width and height.
set region_density_limit 0.60

# Spare cells for metal-only changes
# About 1% of the placed cells in 35 clusters, every site within 20 um of one, as in the compact.
set spare_clusters 35
set spare_reach 20.0
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 8
set spare_cluster_cells {
    INVx1_ASAP7_75t_R 2 INVx4_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 2 BUFx4f_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1
    AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
}
set spare_cluster_flops {SDFHx1_ASAP7_75t_L 1}
