# Accept buffers before global placement

# Keep the accept buffers through the placer's buffer removal
# They are where the fairness ECO changes the accept decision, and the room
# logic reads the accept only through them.
set accept_buffers [get_cells -quiet u_accept_logic.gen_accept*.u_buffer.u_cell]
if {[llength $accept_buffers] != 4} {
  error "expected 4 accept buffers, found [llength $accept_buffers]"
}
set_dont_touch $accept_buffers
puts "Accept buffers kept: [llength $accept_buffers]"
