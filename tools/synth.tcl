lassign $argv out_dir file_list sdc_file open_groups threads

# REGISTERS
# Registers keep their names and bits, so the sign-off RTL comparison pairs every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# LIBRARIES
# Slow corner for every flavour; the macros come last because the first file sets the time unit.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Platform bans, plus DFFHQx4, which has no scan twin. ICG cells stay banned for mapping,
# while the clock gates that the RTL instantiates are kept as written.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# SLVT costs more, to hold its share of the instances down
set_layout_estimate -figures {leak_price 0.3}

set_thread_count $threads

# SOURCES
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $channel
read_rtl -top pimseq -parameter OPEN_GROUPS=$open_groups -ignore_assertions {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/pimseq.v
