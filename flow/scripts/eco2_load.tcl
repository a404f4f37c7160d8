# Read the fixed top's DEF into a checkpoint

foreach lef $env(LEF_FILES) {
    read_lef $lef
}
read_def $env(IN_DEF)
write_db $env(OUT_DB)
puts "flow: $env(IN_DEF) read"
