# ============================================================================
# route_resume.tcl: detailed routing that resumes on a routed database
# ============================================================================

# On this machine's OpenROAD (26Q2), a detailed route that resumes over the
# wires of an earlier one stopped with DRT-1231 (a pin without access point)
# in its first pass, on pins of nets that had no marker (probe r32p, second
# step of detail_route.tcl). route_resume_run runs the router with a copy of
# its messages in log_file. When the router stops with DRT-1231, the wires of
# the nets of every pin that the copy names are destroyed, so that the router
# takes those nets from their global-route guides, and it starts again. It
# stops with an error on any other error, on a DRT-1231 whose pin it cannot
# read or find, on a pin that fails again after its net's wires were
# destroyed, and after max_restarts restarts.

proc route_resume_args {} {
    detailed_route {*}$::route_resume::args
}

namespace eval route_resume {
    variable args {}
}

# Net of a pin named as the router prints it: instance/terminal with the
# database's escapes, or a top port's name.
proc route_resume_net {block name} {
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
    set ::route_resume::args $args
    set block [ord::get_db_block]
    set done_pins {}
    for {set restart 0} {1} {incr restart} {
        file delete -force $log_file
        if {![catch {tee -file $log_file route_resume_args} message options]} {
            return $restart
        }
        if {$message ne "DRT-1231"} {
            return -options $options $message
        }
        if {$restart >= $max_restarts} {
            error "route_resume.tcl: the router stopped with DRT-1231 after $restart restarts"
        }
        set file [open $log_file]
        set text [read $file]
        close $file
        set names {}
        foreach {whole pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
            if {$pin ni $names} { lappend names $pin }
        }
        if {[llength $names] == 0} {
            error "route_resume.tcl: the router stopped with DRT-1231 and $log_file names no pin"
        }
        foreach pin $names {
            if {$pin in $done_pins} {
                error "route_resume.tcl: pin $pin has no access point again after its net's wires were destroyed"
            }
            lappend done_pins $pin
            set net [route_resume_net $block $pin]
            if {$net eq "NULL"} {
                error "route_resume.tcl: pin $pin, named by DRT-1231, is not on a net of the database"
            }
            set wire [$net getWire]
            set had [expr {$wire ne "NULL"}]
            if {$had} { odb::dbWire_destroy $wire }
            puts $report "restart [expr {$restart + 1}]: pin $pin without access point, net [$net getName] [expr {$had ? {taken from its guides} : {had no wires}}]"
            flush $report
        }
    }
}
