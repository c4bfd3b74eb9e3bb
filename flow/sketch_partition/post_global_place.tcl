# Accept buffers after global placement

# Release the accept buffers, so that the repairs can size them
set accept_buffers [get_cells -quiet u_accept_logic.gen_accept*.u_buffer.u_cell]
if {[llength $accept_buffers] != 4} {
  error "expected 4 accept buffers after global placement, found [llength $accept_buffers]"
}
unset_dont_touch $accept_buffers
puts "Accept buffers released for sizing: [llength $accept_buffers]"

source flow/scripts/check_constraints.tcl
