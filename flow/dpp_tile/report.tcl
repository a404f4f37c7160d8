# Tile loop paths

# The pole section of each pixel: from its y register back to itself
set loops {}
set pixels [llength [get_ports xw_valid*]]
for {set pixel 0} {$pixel < $pixels} {incr pixel} {
    lappend loops "pixel $pixel" [get_cells "g_pixel\\\[$pixel\\\].u_channel.u_pole.y\\\[*"]
}
