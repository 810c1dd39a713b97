# -----------------------------------------------------------------------------
# scan_replace.tcl : every flip-flop swapped for its scan twin
# -----------------------------------------------------------------------------

# OpenROAD's scan_replace picks flops with an extra inverted output (sdfrbp
# for dfrtp) and ignores dont_use, so the swap is done here by name: each
# flop becomes the scan flop of the same function and drive.

set block [ord::get_db_block]
set db    [ord::get_db]

proc scan_master_name {name} {
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+|edf[a-z]+)_([0-9]+)$} $name -> function drive]} {
        return "sky130_fd_sc_hd__s${function}_$drive"
    }
    return ""
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scan_name [scan_master_name [$master getName]]
    if {$scan_name eq ""} {
        continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        utl::error FLW 931 "[$master getName] of [$inst getName] has no scan twin $scan_name."
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach {pin net} $connections {
        set iterm [$scan_inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 932 "$scan_name has no pin $pin for [$inst getName]."
        }
        $iterm connect $net
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
utl::info FLW 933 "Swapped $swapped flip-flops for scan flops."
