# Fairness ECO logic synthesis

yosys -import

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set out $::env(ECO_OUT)
file mkdir $out

# Read the SS libraries in the flow's threshold voltage order
# LVT comes first, as in synthesis, so the flops are LVT like their neighbours.
set nldm $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
  }
}
set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*} {
  lappend dont_use_args -dont_use $pattern
}
foreach library $libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $library
}

# Elaborate and map generic logic
read_slang --top fairness_delta eco/fairness_delta.sv
hierarchy -check -top fairness_delta
synth -flatten -top fairness_delta
opt -purge

# Name the flops after the RTL register
# Each bit keeps the name that synthesis gives a register of accept_logic.
splitnets
yosys rename -wire t:*DFF*

# Map flops and logic
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
set constraint_file $out/abc.constr
set file [open $constraint_file w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -D 1176 -constr $constraint_file {*}$liberty_args {*}$dont_use_args
splitnets -ports
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
check -assert -mapped

# Report and write
tee -o $out/fairness_delta_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/fairness_delta.v
