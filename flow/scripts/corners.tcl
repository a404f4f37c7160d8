# Open a level at the slow and fast corners

# Name the corners and read their Liberty before the checkpoint, since a corner can't be added once a
# library is in
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $env(LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
source flow/scripts/open.tcl
