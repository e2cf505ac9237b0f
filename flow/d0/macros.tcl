set banks [macros_of $bank_master]
set coefs [macros_of $coef_master]
set fifos [macros_of $fifo_master]
if {[llength $banks] != $bank_count || [llength $coefs] != 2 || [llength $fifos] != 1} {
  error "macros: expected $bank_count banks, 2 coefficient buffers and 1 FIFO,\
    found [llength $banks], [llength $coefs], [llength $fifos]"
}
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $coef_master] coef_width coef_height
lassign [master_size $fifo_master] fifo_width fifo_height

# NORTH BANKS
# Banks 0 and 1 along the north edge, centred, with their pins facing south into the logic.
set north_x [expr {$core_center_x - $bank_width - $spacing / 2}]
set north_y [expr {$north_y1 - $bank_height}]
put_macro [lindex $banks 0] $north_x $north_y R0
put_macro [lindex $banks 1] [expr {$north_x + $bank_width + $spacing}] $north_y R0

# SOUTH BANKS
# Banks 2 and 3 along the south edge against the east corner, mirrored so that their pins face north. The
# southwest corner stays clear for the clock entry, the register port, the resets and scan.
set south_x [expr {$east_x - 2 * $bank_width - $spacing}]
put_macro [lindex $banks 2] $south_x $core_y0 MX
put_macro [lindex $banks 3] [expr {$south_x + $bank_width + $spacing}] $core_y0 MX

# COEFFICIENT BUFFERS
# Centred one above the other across the shared channel, pins facing into it.
set coef_x [expr {$core_center_x - $coef_width / 2}]
put_macro [lindex $coefs 0] $coef_x [expr {$core_center_y + $coef_channel / 2}] R0
put_macro [lindex $coefs 1] $coef_x [expr {$core_center_y - $coef_channel / 2 - $coef_height}] MX

# OUTPUT FIFO
# At the east edge above the south banks, beside the stream pins, pins facing north, with the channel that
# carries the pins of the bank below it.
set fifo_y [expr {$core_y0 + $bank_height + $fifo_channel + $inset}]
put_macro [lindex $fifos 0] [expr {$east_x - $fifo_width}] $fifo_y MX
