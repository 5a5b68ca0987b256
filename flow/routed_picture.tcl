# -----------------------------------------------------------------------------
# routed_picture.tcl
# Picture of a routed level
# -----------------------------------------------------------------------------

read_db $::env(IN_DB)

# Supply nets are hidden so that the signal routing shows
set die        [[ord::get_db_block] getDieArea]
set resolution [expr {max([ord::dbu_to_microns [$die dx]] / 1000.0, 1.5)}]

save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(OUT_PNG)
