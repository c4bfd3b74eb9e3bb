# Read one mode's constraints strictly

# Quiet the kit's Liberty warnings
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set database $::env(CHECK_DATABASE)
set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)
set extra_libs $::env(CHECK_LIBS)

# Slow corner cells and macros
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    foreach file [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach file $extra_libs {
  read_liberty $file
}
read_db $database

source flow/scripts/strict_sdc.tcl
puts "Reading $sdc ($mode)"
read_sdc $sdc

# In shift mode OpenSTA stops the clock at gates whose test enable is held at
# 1, so only the names are checked there.
if {$mode eq "func"} {
  source flow/scripts/check_constraints.tcl
}
puts "Constraints: $sdc read without unmatched names"
