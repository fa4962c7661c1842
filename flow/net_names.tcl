# ============================================================================
# net_names.tcl: nets renamed apart from instances and ports
# ============================================================================

# The tree, balance and scan scripts name each new net after its driver. A
# SPEF node such as clock_leaf_12_0:4 then reads as a pin of that instance,
# and the reader left 6,744 nets of the top (run r14) and 442 of the slice
# (run s05) without parasitics; Yosys also stops on the clash. A scan stage
# takes its output port onto a new net, and the old net keeps the port's
# name, which the Verilog netlist then reads as the port itself, with two
# drivers. Both kinds get a _net suffix. Returns the count.
proc rename_nets_apart {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        set port [$block findBTerm $name]
        if {[$block findInst $name] eq "NULL" && ($port eq "NULL" || [$port getNet] eq $net)} continue
        set new_name [string map {[ _ ] _} $name]_net
        if {[$block findNet $new_name] ne "NULL"} { error "net_names: net $new_name exists already" }
        $net rename $new_name
        incr renamed
    }
    return $renamed
}
