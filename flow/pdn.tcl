# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M9 straps are the block's supply pins, fed from the quadrant grid above.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# At a 10.8 um pitch the rows at the east end of the west strip reached their last strap from one side
# only and dropped most. At 5.4 um from an offset of 1.0 a strap pair stands at each end of the strip.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0

# The M8 pitch sets how far the M5 straps carry current between via stacks, and how many stacks of
# at most 4 x 4 cuts feed them. M8 and M9 carry no signals, so the mesh is dense.
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.2 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays of the stacks from M5 to M8 put V6 cuts 34 nm apart, and the rule wants 45.
# A stack as tall as the M8 strap leaves M6 pads 1.5 um tall, over the 640 nm that M6 allows across
# its direction, so each stack keeps to 4 rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 4

# The default via arrays between the two top straps break the cut spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAM supplies are M4 bars across the macro. M5 straps pick them up and stack to the M8 mesh.
set sram_masters [lsort -unique [lmap macro [find_macros] {[$macro getMaster] getName}]]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 4
