# -----------------------------------------------------------------------------
# clock_balance.tcl : leaf groups balanced again on the global routes
# -----------------------------------------------------------------------------

# The tree step balances the leaf groups of each clock on wire estimates
# from placement, and on the global routes the groups spread again: on
# R24's placement, with the flow's tree, the registers and SRAM pins of
# clk_core spread by 0.34 ns at the slow corner on the placement estimates
# and by 1.15 ns on the global routes (probe P20). Here each group whose
# latest register is more than the tolerance ahead of the clock's latest
# gets a delay cell of its own ahead of its head buffer, on the global
# routes' parasitics, in the first pass. A cell short of the target steps up the ladder by the
# gap, and one that overshoots steps down once and stays, as at the tree
# step, so that no cell swings between two steps. The cells are legalized
# and their nets routed after each pass. In P20 this took the spread to
# 0.40 ns in five passes (67 cells on 68 groups) and the latest sink from
# 6.38 to 6.41 ns, on a global route without the repair. In the flow's
# global-route stage on R25's tree (P20), the groups' latest registers
# spread 1.222 ns before and 0.529 ns after five passes (64 cells), hold
# endpoints before the repair fell from 191 to 51, and after the whole
# stage clk_core's skew at ss was 0.720 ns (R25: 1.385 ns), with setup at
# ss +0.155 ns and hold at ff +0.149 ns (R25: +0.077 and -0.016 ns). Needs clock_procs.tcl and the global routes; a trunk's
# clocks are left to the tree step's region balancing.

set balance_tolerance 0.08
set balance_passes    8

# After an incremental route the resizer refuses to change a cell
# (EST-0104, inconsistent parasitics state): the flow's global-route stage
# stopped so in the second pass of probe P20, where a session that had only
# read the database did not, and estimating the parasitics from placement
# and then from the global routes again, which serves the repair in
# post_grt.tcl, did not help. So the cells are inserted in the first pass
# only, by the resizer, and later passes change their masters in the
# database, which all the ladder's cells share pins with (A and X).
proc reroute_clock_changes {} {
    global_route -start_incremental
    source $::env(FLOW_DIR)/pre_legalize.tcl
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

if {$::env(CLOCK_TRUNK)} {
    utl::info FLW 975 "Clock balance on the global routes left out: the trunk's regions are balanced at the tree step."
    return
}

# insert_buffer places its cell by the detailed placer's grid, which a
# session builds with its first legalization: without one it stopped with a
# floating-point exception. That first legalization moves nothing on a legal
# layout.
reroute_clock_changes

foreach clock [all_clocks] {
    set groups [leaf_groups $clock]
    if {[dict size $groups] < 2} {
        continue
    }
    set latest  [lmap head [dict keys $groups] {latest_arrival [dict get $groups $head]}]
    set target  [tcl::mathfunc::max {*}$latest]
    set before  [expr {$target - [tcl::mathfunc::min {*}$latest]}]
    set added   {}
    for {set pass 0} {$pass < $balance_passes} {incr pass} {
        set changed 0
        dict for {head registers} $groups {
            set gap [expr {$target - [latest_arrival $registers]}]
            if {[dict exists $added $head]} {
                lassign [dict get $added $head] cell step settled
                if {!$settled && $gap > $balance_tolerance && $step < [llength $::delay_ladder] - 1} {
                    set wanted [expr {[lindex $::delay_ladder_delays $step] + $gap}]
                    incr step
                    while {$step < [llength $::delay_ladder] - 1 && [lindex $::delay_ladder_delays [expr {$step + 1}]] <= $wanted} {
                        incr step
                    }
                } elseif {$gap < -0.03 && $step > 0} {
                    incr step -1
                    set settled 1
                } else {
                    continue
                }
                [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster [lindex $::delay_ladder $step]]
                dict set added $head [list $cell $step $settled]
                incr changed
            } elseif {$pass == 0 && $gap > $balance_tolerance} {
                dict set added $head [concat [insert_delay_cell $head $gap $::delay_ladder $::delay_ladder_delays clock_route_delay] 0]
                incr changed
            }
        }
        if {!$changed} {
            break
        }
        reroute_clock_changes
        set latest [lmap head [dict keys $groups] {latest_arrival [dict get $groups $head]}]
        utl::info FLW 976 [format "%s pass %d: %d changes, latest registers of the groups %.3f to %.3f ns." \
            [get_full_name $clock] $pass $changed [tcl::mathfunc::min {*}$latest] [tcl::mathfunc::max {*}$latest]]
    }
    set latest [lmap head [dict keys $groups] {latest_arrival [dict get $groups $head]}]
    utl::info FLW 974 [format "%s on the global routes: %d delay cells on %d leaf groups, whose latest registers spread %.3f ns before and %.3f ns after." \
        [get_full_name $clock] [dict size $added] [dict size $groups] $before \
        [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$latest]}]]
}
