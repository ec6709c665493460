# Synthesis of one level, set up through the environment by the make include
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Slow-corner libraries of every Vt, without the flops that have no scan twin
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# Registers keep their names and polarity, so that the RTL check and the swap to scan flops can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also one whose enable turns out constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

synthesize -stages $out/stages
report_results
report_cell_usage -flat
write_netlist $out/$top.v
