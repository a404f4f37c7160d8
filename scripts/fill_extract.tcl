# Extraction with grounded fill

read_db $env(IN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out $env(OUT)

# Draw every box as a wire of a grounded net, which no signal net reads as its own
if {[$block findNet FILL_GROUND] ne "NULL"} {
    error "fill extract: the layout already has a net FILL_GROUND"
}
set ground [odb::dbNet_create $block FILL_GROUND]
$ground setSpecial
$ground setSigType GROUND
set wire [odb::dbSWire_create $ground ROUTED]
set boxes [open $env(BOXES)]
set count 0
while {[gets $boxes line] >= 0} {
    if {[llength $line] != 5} {
        error "fill extract: unreadable line in $env(BOXES): $line"
    }
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "fill extract: no layer $name"
    }
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
    incr count
}
close $boxes
if {$count == 0} {
    error "fill extract: no box in $env(BOXES)"
}
puts "fill extract: $count grounded boxes drawn"

# Extract with the kit's nominal rules, then scale to the slow and fast corners as the flow does
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $out.spef
set source [open $out.spef]
set text [read $source]
close $source
if {![string match "*\n\*C_UNIT 1 PF*" $text]} {
    error "fill extract: no capacitance unit of 1 PF in $out.spef"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
    set copy [open $out.$corner.spef w]
    puts -nonewline $copy [string map [list "\n*C_UNIT 1 PF" "\n*C_UNIT $scale PF"] $text]
    close $copy
}
puts "fill extract: $out.spef and its slow and fast copies written"
