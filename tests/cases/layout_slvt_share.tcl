# SLVT share above the limit

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Count the logic cells
set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  lappend logic $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# Swap cells to their SLVT twins until the share reaches the wanted figure
set wanted [expr {int(ceil($::env(CASE_SHARE) / 100.0 * [llength $logic]))}]
foreach inst $logic {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_(L|R)$} $name {_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr slvt
    }
  }
}
puts [format "layout_slvt_share: %d of %d logic cells SLVT" $slvt [llength $logic]]
write_db $::env(CASE_OUTPUT)
