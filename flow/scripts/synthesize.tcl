# Synthesis with clock gating

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map generic logic, flat
synth -flatten -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Gate enable registers ahead of flop mapping
# The ICG's test enable is tied low here; the scan step connects it to scan_en.
# Unless nested gates are allowed, only registers clocked straight from a
# clock port get a gate. A register behind one of the RTL's own gates then
# keeps a data enable, since a second gate in series deepens that branch and
# the tree clocks the first gate far ahead of its registers.
if {!$::env(CLOCK_GATE_NESTED)} {
  set root_flops {}
  foreach port $::env(CLOCK_ROOT_PORTS) {
    lappend root_flops w:$port %co1:+\[C\] t:*DFF* %i
    if {[llength $root_flops] > 5} {
      lappend root_flops %u
    }
  }
  select -set root_flops {*}$root_flops
  tee -o $::env(REPORTS_DIR)/synth_flops_behind_gates.txt select -count t:*DFF* @root_flops %d
  dffunmap -ce-only t:*DFF* @root_flops %d
}

clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:ICGx1_ASAP7_75t_R

# Map latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Map the rest for delay
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
