# ============================================================================
# route_resume.tcl: detailed routing that resumes on a routed database
# ============================================================================

# On this machine's OpenROAD (26Q2), a detailed route that resumes over the
# wires of an earlier one stopped with DRT-1231 (a pin without access point)
# in its first pass, on pins of nets that had no marker (probe r32p, second
# step of detail_route.tcl). route_resume_run runs the router with a copy of
# its messages in log_file. When the router stops with DRT-1231, the wires of
# the nets of every pin that the copy names are destroyed, so that the router
# takes those nets from their global-route guides, and it starts again. On
# the probe's first-step database each restart met a new pin (run r32, start
# e), so after two such restarts (fewer if max_restarts is below 3), or when
# a pin fails again after its net's wires were destroyed, every signal wire
# is destroyed and the router starts once more from the guides alone, as the
# first step and the repair stage's whole route do, which met no DRT-1231.
# It stops with an error on any other error, on a DRT-1231 whose pin it
# cannot read or find, and on a DRT-1231 after every wire was destroyed.
# max_restarts counts every restart, the last one included.

proc route_resume_args {} {
    detailed_route {*}$::route_resume::args
}

namespace eval route_resume {
    variable args {}
}

# Net of a pin named as the router prints it: instance/terminal with the
# database's escapes, or a top port's name, bare or after PIN/.
proc route_resume_net {block name} {
    if {[string match PIN/* $name]} { set name [string range $name 4 end] }
    set slash [string last / $name]
    if {$slash > 0} {
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { return NULL }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} { return NULL }
        return [$iterm getNet]
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { return NULL }
    return [$bterm getNet]
}

# Returns the number of restarts. Each pin and net that was taken from its
# guides is appended to the open channel report.
proc route_resume_run {log_file max_restarts report args} {
    if {![string is integer -strict $max_restarts] || $max_restarts < 1} {
        error "route_resume.tcl: max_restarts must be a positive integer, not '$max_restarts'"
    }
    set per_net [expr {min(2, $max_restarts - 1)}]
    set ::route_resume::args $args
    set block [ord::get_db_block]
    set done_pins {}
    set whole 0
    for {set restart 0} {1} {incr restart} {
        file delete -force $log_file
        if {![catch {tee -file $log_file route_resume_args} message options]} {
            return $restart
        }
        if {$message ne "DRT-1231"} {
            return -options $options $message
        }
        if {$whole} {
            error "route_resume.tcl: the router stopped with DRT-1231 after every signal wire was destroyed"
        }
        set file [open $log_file]
        set text [read $file]
        close $file
        set names {}
        foreach {whole_match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
            if {$pin ni $names} { lappend names $pin }
        }
        if {[llength $names] == 0} {
            error "route_resume.tcl: the router stopped with DRT-1231 and $log_file names no pin"
        }
        set repeated 0
        foreach pin $names {
            if {$pin in $done_pins} { set repeated 1 }
            lappend done_pins $pin
            set net [route_resume_net $block $pin]
            if {$net eq "NULL"} {
                error "route_resume.tcl: pin $pin, named by DRT-1231, is not on a net of the database"
            }
            puts $report "restart [expr {$restart + 1}]: pin $pin without access point, net [$net getName]"
        }
        if {$restart < $per_net && !$repeated} {
            foreach pin $names {
                set wire [[route_resume_net $block $pin] getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
            puts $report "restart [expr {$restart + 1}]: those nets taken from their guides"
        } else {
            set destroyed 0
            foreach net [$block getNets] {
                if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
            }
            set whole 1
            puts $report "restart [expr {$restart + 1}]: every signal wire destroyed ($destroyed nets), all nets taken from their guides"
        }
        flush $report
    }
}
