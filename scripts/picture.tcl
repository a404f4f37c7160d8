# Layout picture

foreach lef $env(LEF_FILES) {
    read_lef $lef
}
read_def $env(DEF)
save_image -resolution $env(RESOLUTION) $env(PICTURE)
puts "picture: $env(PICTURE)"
