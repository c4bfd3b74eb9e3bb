# Default spacing on the gated branches' clock nets
#
# Sourced by a level's global route hook (flow/LEVEL/global_route.tcl), before
# the first route, and again by the ECO stages that source that hook on the
# routed database, where the rules are already cleared.
#
# The tree builder gives the root nets of every tree a non-default rule of
# double spacing, and each clock gate's branch is a tree of its own. A gated
# branch of two ruled nets (the gate's output and the buffer level under it)
# keeps default spacing; the trees of the clock ports and of the register
# trees keep their rules. A level without any clock gate output is an error.
set block [ord::get_db_block]
set branch_rules [dict create]
foreach net [$block getNets] {
  set ndr [$net getNonDefaultRule]
  if {$ndr ne "NULL"} {
    dict lappend branch_rules [$ndr getName] $net
  }
}
set cleared_nets 0
set kept_nets 0
dict for {rule nets} $branch_rules {
  set gated 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {$gated && [llength $nets] <= 2} {
    foreach net $nets {
      $net setNonDefaultRule NULL
      incr cleared_nets
    }
  } else {
    incr kept_nets [llength $nets]
  }
}
set gate_outputs 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    incr gate_outputs
  }
}
puts "Gated branch clock nets set to default spacing: $cleared_nets; clock nets that keep the tree's rule: $kept_nets; clock gate outputs: $gate_outputs"
if {$gate_outputs == 0} {
  utl::error FLW 951 "No clock gate output found"
}
