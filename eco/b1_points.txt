# Layout points of revision B1's change (eco/b1_change.v)
# port: the change's port; kind: tap (a net of the compact proven equal to the named input, in the polarity
# given), flop (the QN of a spare flop, whose D takes the port named next, standing for the RTL register named
# last), register (a register's old data net; the register takes the port named next); point: as the kind says.

# port             kind      point
base_rule_n        flop      spare_11_SDFHx1_0 base_rule_next config_slave.base_rule
write_seen_n       flop      spare_17_SDFHx1_0 write_seen_next config_slave.ctrl_write_seen
t1_update          tap       t1_update true
up_n               tap       up inverted
match0             tap       match0 true
match1             tap       match1 true
confidence0[0]     tap       confidence0[0] true
confidence0[1]     tap       confidence0[1] true
confidence0[2]     tap       confidence0[2] true
confidence0_n      tap       confidence0[0] inverted
confidence1[0]     tap       confidence1[0] true
confidence1[1]     tap       confidence1[1] true
confidence1[2]     tap       confidence1[2] true
confidence1_n      tap       confidence1[0] inverted
stepped0[0]        register  predictor.t2_row[1]$_SDFFE_PP0P_ stepped0_next[0]
stepped0[1]        register  predictor.t2_row[2]$_SDFFE_PP0P_ stepped0_next[1]
stepped0[2]        register  predictor.t2_row[3]$_SDFFE_PP0P_ stepped0_next[2]
stepped1[0]        register  predictor.t2_row[33]$_SDFFE_PP0P_ stepped1_next[0]
stepped1[1]        register  predictor.t2_row[34]$_SDFFE_PP0P_ stepped1_next[1]
stepped1[2]        register  predictor.t2_row[35]$_SDFFE_PP0P_ stepped1_next[2]
cfg_reset          tap       cfg_reset true
write_ctrl_n       tap       write_ctrl inverted
write_value        tap       write_value[2] true
read_word_ctrl     tap       read_word_ctrl true
read_fetch_live    tap       read_fetch_live true
read_data_old      register  config_slave.read_data[2]$_SDFFE_PP0P_ read_data_next

# Clusters of each cone, by the outputs that the cone drives
# The T1 cone stays in the channel between the predictor's macro columns; the configuration cone has a
# full cycle and takes the north clusters, so that cluster 11 is left to the T1 cone.
cone t1      stepped0_next stepped1_next                        clusters 9 10 11
cone config  base_rule_next write_seen_next read_data_next      clusters 17 5 23

# Gates kept to named clusters, bound before the others
# Way 1's bit-0 step arrives about 60 ps after way 0's, so its inverter and select take cluster 10, the
# nearer one to T2's row register.
gates        stepped1_bit0_n select1_bit0                        clusters 10
