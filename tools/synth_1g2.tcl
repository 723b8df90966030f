set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set output $::env(SYNTH_DIR)

# SS LIBRARIES
# LVT comes first, so it sets the units and gives the registers.
foreach vt {LVT SLVT} {
    read_liberty [glob $libraries/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty $libraries/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef

# CELLS
# DFFHQx4 has no scan twin, so every register must map to a cell that can be swapped for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# REGISTERS
# Registers stay as written and in their own polarity, so that sign-off and equivalence can pair them.
# Copies of registers without a reset need -unreset, under which a copy may power up unlike its source until
# the register first loads.
set_register_policy -unreset keep
set_keep_registers
set_design_rules -same_polarity
set_memory_limit 16384

set_thread_count $::env(NUM_CORES)

read_rtl -top dce -parameter COMBINE_LANES=$::env(COMBINE_LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# FANOUT
# At 833 ps the adders' subtract control reaches 57 to 78 cells and some control registers 33 to 39, over the
# 32 that a pipeline register may drive after routing. The copies share those readers out.
set_register_copies -max_fanout 28 {u_dispatch.* u_receive.* u_combine.*}
set_register_copies -count 3 {u_combine.g_lane*.u_lane.u_add.align_subtract}

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $output/stages

report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_design_area > $output/area.txt
report_estimate -path_count 4 > $output/estimate.txt
write_netlist $output/dce.v
