# Floorplan plan of the compact derivative

# Start from B0's plan
# The compact keeps B0's macros, layers, scan chains and pin order in a die of 80% of B0's area, so what
# the flow would derive from the synthesized area is fixed here.
source [file dirname [info script]]/plan.tcl

# Outline: the largest die within 80% of B0's at B0's 1.3 ratio, as given
# Die 121.284 x 157.680 um with the 2.16 um margins: 71 steps of 2.16 um of core height, and the die width
# from the die height over 1.3, snapped to the site.
set fixed_core {116.964 153.360}

# Pins: B0's pins in B0's order and layers, west and east at B0's positions, north spread along the
# shorter edge (scripts/compact_pins.py), placed before the macros
set pin_order_file flow/compact_pins.txt

# Regions
# The 14.96 um of lost width is shared between the bands and the MSHR and predictor regions in proportion
# to their cells; see the specification's section on the compact derivative for the table.
set west_band 4.32
set merge_channel 21.6
set east_band 12.42
set predictor_channel 20.0
set region_density_limit 0.65
# The starting utilization that the fixed outline gives: cells with scan flops and macros over the core
set core_utilization 0.615

# Power grid
# The compact die holds 6 bumps a rail where B0 held 9, and its east column and band lie 30 to 46 um from
# the nearest VSS bumps, so the drop builds up along the M8 straps. The mesh is made of straps 0.48 um wide
# at 0.04 um spacing, below the width at which the rules ask for 1.0 um spacing, so each rail takes 46% of
# M8 and M9 instead of a third. Below the mesh the grid is the block's, with M7 pairs every 1.35 um over the
# macros instead of 2.7 um, which leaves a metal-only change fewer M7 tracks over the macro columns.
set mesh_width 0.48
set mesh_spacing 0.04
set mesh_pitch 1.04
set mesh_offset 0.5
set macro_m7_pitch 1.35

# Spare cells for metal-only changes
# About 1% of the placed cells in 30 clusters, every site within 20 um of one. Each cluster: inverters,
# buffers, NAND2, NOR2, AOI and OAI gates, an XOR and a scan flop, inputs tied low through tie cells of at
# most eight loads each, outputs open (flow/spares.tcl).
set spare_clusters 30
set spare_reach 20.0
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 8
set spare_cluster_cells {
    INVx1_ASAP7_75t_R 2 INVx4_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 2 BUFx4f_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1
    AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
}
set spare_cluster_flops {SDFHx1_ASAP7_75t_L 1}
