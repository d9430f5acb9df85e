# ==============================================================================
# scan_swap.tcl  Replace every flip-flop by its scan twin
# ==============================================================================

# SDFHxN has the pins of DFFHQNxN and adds SE and SI, so each flop is rebuilt
# under its own name with the same nets, and SE joins scan_en. SI stays open
# until the chains are stitched after global placement. Every scan flop is
# LVT, like the clock tree.
set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
            utl::error FLW 902 "[$inst getName] is a $master_name, which has no scan twin."
        }
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 903 "$swapped flip-flops replaced by scan flip-flops."
