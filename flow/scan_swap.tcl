# ======================================================================
# scan_swap.tcl  Replaces each DFFHQNxN by the scan flop SDFHxN
# ======================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} continue
    set twin [$db findMaster SDFH${drive}_$suffix]
    set name [$inst getName]

    # Nets of the plain flop
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    # SDFHxN has the D, CLK and QN of DFFHQNxN, so the scan flop keeps the
    # name and nets. SI stays open until the chains are stitched.
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    incr swapped
}

puts "scan swap: $swapped flops replaced"
