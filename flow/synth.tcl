# ==============================================================================
# synth.tcl  Yosys synthesis with fine-grained clock gating
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Generic synthesis, one netlist module per RTL module
# ------------------------------------------------------------------------------

set synth_args [env_var_or_empty SYNTH_ARGS]

synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# Registers take the name of the signal they drive, for equivalence checks
splitnets
renames -wire t:\$_*DFF*

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------

# Every enable shared by enough flops gets its own ICG. The SE pin is tied low
# here and moved to test_mode by the scan stage, so the synthesized netlist
# stays equal to the RTL in every mode.
set icg_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
clockgate -pos $icg_cell ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
setattr -set keep 1 t:$icg_cell

# ------------------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------------------

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Hardened blocks are placed from views that have no parameters, so their
# instances lose the parameters that the front end left on them.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set cells [tee -q -s result.string dump t:$module]
  foreach {- name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
