# ARGUMENTS

# OUT_DIR SDC [NAME=VALUE ..] -- RTL files
set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set split [lsearch -exact $argv --]
set parameters [lrange $argv 2 [expr {$split - 1}]]
set sources [lrange $argv [expr {$split + 1}] end]
file mkdir $out_dir/reports

set_thread_count 8

# LIBRARIES

# Standard cells come first because the first library sets the units (ps, fF).
# Flops and clock gates are LVT only, and SLVT logic is offered for late paths.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# CELL CHOICE

# Flops stay in the DFFHQN family, whose SDFH twins replace them at scan
# insertion. DFFHQx4 has no scan twin, and the other flops and latches have no
# place in this design. Scan flops and clock gates come only from the RTL.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHL* DLL*
  SDF* ICG*
}
unset_dont_use ICGx2_ASAP7_75t_L

# DESIGN

foreach parameter $parameters {
  read_rtl -parameter $parameter
}
read_rtl -top grayling_mgt $sources
set_reset_inputs {rst_n mgmt_rst_n}

# Registers keep their RTL names and polarity, and constant or equal registers
# stay, so that the sign-off RTL check and the equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are optimised across their borders but their cells keep the instance
# path in the flat netlist, for the floorplan queries and the area per module
set_keep_hierarchy -all -across

# CONSTRAINTS

# The constraints set their bounds on mapped cells only where this is unset
set before_mapping 1
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS

synthesize -stages $out_dir/stages

# REPORTS

report_results > $out_dir/reports/results.txt
report_self_check > $out_dir/reports/self_check.txt
report_cell_usage > $out_dir/reports/cell_usage.txt
report_cell_usage -flat > $out_dir/reports/cell_usage_flat.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 40 > $out_dir/reports/setup_paths.txt
report_checks -path_count 2000 -format end > $out_dir/reports/setup_ends.txt
report_check_types > $out_dir/reports/design_rules.txt
report_memories > $out_dir/reports/memories.txt

# NETLIST

write_netlist -flat -paths $out_dir/grayling_mgt.v
write_register_record -flat $out_dir/reports/registers.tsv
