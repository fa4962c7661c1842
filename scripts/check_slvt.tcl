# ============================================================================
# check_slvt.tcl: SLVT share of the standard cells
# ============================================================================

# The databases come in CHECK_DBS. Standard cells are the instances that
# are not blocks, fill excluded and taps included.
set limit 0.28
set failures 0
proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

set status [catch {
    set files [expr {[info exists ::env(CHECK_DBS)] ? $::env(CHECK_DBS) : ""}]
    if {![llength $files]} { error "CHECK_DBS names no database" }
    foreach file $files {
        if {![file isfile $file]} {
            fail "no database '$file'"
            continue
        }
        set db [odb::dbDatabase_create]
        odb::read_db $db $file
        set block [[$db getChip] getBlock]
        set cells 0
        set slvt  0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [string match *SPACER* [$master getType]]} continue
            incr cells
            if {[string match *_SL [$master getName]]} { incr slvt }
        }
        if {!$cells} {
            fail "[$block getName] ($file) has no standard cell"
            continue
        }
        set share [expr {double($slvt) / $cells}]
        set line [format "%-10s %7d of %7d cells SLVT, %5.1f%%, limit %.0f%%  (%s)" \
            [$block getName] $slvt $cells [expr {100 * $share}] [expr {100 * $limit}] $file]
        if {$share > $limit} { fail $line } else { puts "pass  $line" }
    }
} message]

if {$status} { fail "check stopped: $message" }
if {$failures} {
    puts "check_slvt: FAIL"
    exit 1
}
puts "check_slvt: PASS"
exit 0
