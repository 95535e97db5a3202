# Layout picture

# Draw a database without its supply grid and tracks, so that macros and
# cells show. PICTURE names the image, else it goes beside the database.
read_db $::env(PICTURE_DB)
set image [file rootname $::env(PICTURE_DB)].png
if {[info exists ::env(PICTURE)]} {
    set image $::env(PICTURE)
}
# Render without a display.
if {![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
}
# Cells narrower than a pixel are not drawn, so a wide die gets at least
# five pixels a micron, and a small one 1800 pixels across.
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set resolution [expr {min(0.2, $width / 1800)}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    -display_option {{Tracks/Non Pref} false} \
    $image
puts "picture: wrote $image"
