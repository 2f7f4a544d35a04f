# Reads a block's Liberty timing model back in a fresh OpenSTA and checks it against the block's ports: every
# port is a pin of the model, and every pin of the model is a port or the bus of one. Run by 'make views':
#   VIEW_LIB=model.lib VIEW_PORTS=ports.txt sta -no_init -exit scripts/check_view_lib.tcl
set lib $::env(VIEW_LIB)
set ports [split [string trim [read [open $::env(VIEW_PORTS)]]] "\n"]
if {[llength $ports] == 0} {
    puts "check_view_lib: FAIL: no ports in $::env(VIEW_PORTS)"
    exit 1
}
if {[catch {read_liberty $lib} message]} {
    puts "check_view_lib: FAIL: $lib does not read: $message"
    exit 1
}
set cells [get_lib_cells -quiet */veery_pf]
if {[llength $cells] != 1} {
    puts "check_view_lib: FAIL: $lib has [llength $cells] cells named veery_pf"
    exit 1
}
set pins {}
foreach pin [get_lib_pins -of_objects $cells] {
    dict set pins [get_name $pin] 1
}
set buses {}
set missing {}
foreach port $ports {
    if {![dict exists $pins $port]} { lappend missing $port }
    regsub {\[[0-9]+\]$} $port {} bus
    dict set buses $bus 1
}
set extra {}
foreach pin [dict keys $pins] {
    if {[lsearch -exact $ports $pin] < 0 && ![dict exists $buses $pin]} { lappend extra $pin }
}
if {[llength $missing] || [llength $extra]} {
    puts "check_view_lib: FAIL: $lib lacks [llength $missing] ports (first: [lrange $missing 0 2]) and has [llength $extra] pins that are no port (first: [lrange $extra 0 2])"
    exit 1
}
puts "check_view_lib: PASS: $lib has a pin for each of [llength $ports] ports"
