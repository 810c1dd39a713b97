# -----------------------------------------------------------------------------
# verdict.tcl : PASS, FAIL and OPEN lines of the own checks
# -----------------------------------------------------------------------------

# A miss whose key stands in the pending list (CHECK_PENDING) is printed as
# OPEN and does not fail the check. An item without a key always counts.
set ::failures     0
set ::pending_keys {}
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
    set pending_file [open $::env(CHECK_PENDING)]
    foreach line [split [read $pending_file] "\n"] {
        if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
            lappend ::pending_keys $key
        }
    }
    close $pending_file
}

proc verdict {ok item detail {key ""}} {
    if {$ok eq "info"} {
        set word INFO
    } elseif {$ok} {
        set word PASS
    } elseif {$key ne "" && $key in $::pending_keys} {
        set word OPEN
    } else {
        set word FAIL
        incr ::failures
    }
    puts [format "%-4s %-34s %s" $word $item $detail]
}

proc finish {name} {
    puts ""
    if {$::failures} {
        puts "$name: $::failures checks failed"
        exit 1
    }
    puts "$name: all checks passed"
    exit 0
}
