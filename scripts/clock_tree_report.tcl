# Clock pin latency and routed clock net length of the sign-off run $POWER_LEVEL_RUN, into $POWER_CLOCK_DATA

if {[catch {

set run $::env(POWER_LEVEL_RUN)
set out_file $::env(POWER_CLOCK_DATA)
set corner slow_1p08V_125C
set timing $run/timing/func/$corner
foreach file [list $timing/sta.tcl $timing/effective.sdc $run/layout/final.odb $run/parasitics/$corner.spef] {
    if {![file readable $file]} { error "missing $file" }
}

# Libraries as sign-off timed this corner
# The run's sta.tcl is generated, and its library list is one plain 'set' line, so only that line is read.
set file [open $timing/sta.tcl]
set lib_line [regexp -inline -line {^set ::so::libs \[list( "[^"\[\]$]+")+\]$} [read $file]]
close $file
if {![llength $lib_line]} { error "no library list in $timing/sta.tcl" }
set libraries [regexp -all -inline {"[^"]+"} [lindex $lib_line 0]]
foreach library $libraries {
    read_liberty [string trim $library \"]
}

read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/$corner.spef] 1]
read_spef $run/parasitics/$corner.spef
sta::set_path_divider /
read_sdc $timing/effective.sdc

set out [open $out_file.part w]
puts $out "# clock_tree_report.tcl, corner $corner, constraints $timing/effective.sdc"

# Latency at every pin that carries a clock
# The rising edge at the pin is taken, and the source edge time is subtracted so that an inverted branch
# (tck through an inverter) reads as insertion delay and not as half a period.
set clock_nets {}
set pin_count 0
foreach pin [get_pins -hierarchical *] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    incr pin_count
    set name [string map {\\ {}} [get_full_name $pin]]
    set clock_names [join [lmap clock $clocks { get_property $clock name }] ,]
    set direction [get_property $pin direction]
    set latency -
    set vertex [lindex [$pin vertices] 0]
    if {$vertex ne ""} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} {
            set start $path
            while {[set previous [$start start_path]] ne "NULL" && $previous ne $start} { set start $previous }
            set latency [format %.6f [expr {([$path arrival] - [$start arrival]) * 1e9}]]
        }
    }
    puts $out "pin\t$name\t$direction\t$clock_names\t$latency"
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}} { dict set clock_nets [get_full_name $net] $net }
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet [get_full_name $source]]
        if {$net ni {"" NULL}} { dict set clock_nets [get_full_name $net] $net }
    }
}
if {$pin_count == 0} { error "no pin carries a clock" }

# Routed length of the clock nets
set lengths $out_file.lengths
file delete $lengths
suppress_message GRT 240
report_wire_length -net [dict values $clock_nets] -detailed_route -file $lengths
set net_count 0
set measured {}
set file [open $lengths]
foreach line [split [read $file] \n] {
    if {[regexp {^drt: (\S+) (\S+) (\d+)$} $line -> net length pins]} {
        puts $out "net\t[string map {\\ {}} $net]\t$length\t$pins"
        dict set measured [string map {\\ {}} $net] 1
        incr net_count
    }
}
close $file

# A net with a single pin has no wire to measure: it counts with length 0. Any other net without a length
# stops the report, with its name.
set block [ord::get_db_block]
set missing {}
dict for {name net} $clock_nets {
    set plain [string map {\\ {}} $name]
    if {[dict exists $measured $plain]} continue
    set db_net [$block findNet $name]
    if {$db_net eq "NULL"} {
        set db_net [$block findNet $plain]
    }
    if {$db_net ne "NULL" && [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2} {
        puts $out "net\t$plain\t0\t1"
        incr net_count
        continue
    }
    lappend missing $plain
}
if {[llength $missing]} {
    error "routed length found for $net_count of [dict size $clock_nets] clock nets, none for: [join [lrange $missing 0 29] { }]"
}
close $out
file rename -force $out_file.part $out_file
puts "clock_tree_report: $pin_count clock pins, $net_count clock nets"

} message]} {
    puts "Error: $message"
    puts $::errorInfo
    exit 1
}
