# Layout picture

foreach lef $env(LEF_FILES) {
    read_lef $lef
}
read_def $env(DEF)

# Highlight the instances whose names match a pattern, such as the spare groups
if {[info exists env(HIGHLIGHT)] && $env(HIGHLIGHT) ne ""} {
    select -type Inst -name $env(HIGHLIGHT) -highlight 0
}
# Picture a part of the layout where an area is given, in microns
if {[info exists env(AREA)] && $env(AREA) ne ""} {
    save_image -area $env(AREA) -resolution $env(RESOLUTION) $env(PICTURE)
} else {
    save_image -resolution $env(RESOLUTION) $env(PICTURE)
}
puts "picture: $env(PICTURE)"
