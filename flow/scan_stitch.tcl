set block [ord::get_db_block]
set db [ord::get_db]

# FLOPS BY CLOCK
foreach clock $scan_clocks { set flops($clock) {} }
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [flop_clock $inst]
    if {$clock ni $scan_clocks} { fail "scan flop [$inst getName] is clocked from '$clock'" }
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $inst [microns $x] [microns $y]]
}

# CHAIN LENGTHS
# Every chain gets the same share of all flops, whatever their clock, so the
# lengths differ by one flop at most.
set total 0
foreach clock $scan_clocks { incr total [llength $flops($clock)] }
for {set i 0} {$i < $scan_chains} {incr i} {
    set length($i) [expr {$total / $scan_chains + ($i < $total % $scan_chains)}]
}
set by_count [lsort -integer -decreasing -index 1 [lmap c $scan_clocks { list $c [llength $flops($c)] }]]
set main_clock [lindex $by_count 0 0]
set other_clocks [lmap item [lrange $by_count 1 end] { lindex $item 0 }]

# CHAINS THAT TAKE THE SMALLER DOMAINS
# The flops of a smaller clock form one segment at the start of the chain
# whose strip holds their centre, and a lockup latch follows the segment.
set all_x [lsort -real [concat {*}[lmap c $scan_clocks { lmap item $flops($c) { lindex $item 1 } }]]]
for {set i 0} {$i < $scan_chains} {incr i} { set hosted($i) {} }
foreach clock $other_clocks {
    set count [llength $flops($clock)]
    if {$count == 0} continue
    set centre [expr {[tcl::mathop::+ {*}[lmap item $flops($clock) { lindex $item 1 }]] / $count}]
    set rank [expr {[lsearch -real -sorted -bisect $all_x $centre] + 1}]
    set end 0
    for {set host 0} {$host < $scan_chains - 1} {incr host} {
        incr end $length($host)
        if {$rank < $end} break
    }
    lappend hosted($host) $clock
}
for {set i 0} {$i < $scan_chains} {incr i} {
    set strip($i) $length($i)
    foreach clock $hosted($i) { incr strip($i) -[llength $flops($clock)] }
    if {$strip($i) < 1} { fail "chain $i cannot take the flops of [join $hosted($i) {, }]" }
}

set band [expr {10 * [microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]
set sorted [lsort -real -index 1 $flops($main_clock)]
set start 0
set chains {}
for {set i 0} {$i < $scan_chains} {incr i} {
    set end [expr {$start + $strip($i)}]
    set walk {}
    foreach clock $hosted($i) {
        lappend walk {*}[serpentine $flops($clock) $band] lockup
    }
    lappend walk {*}[loop_walk [lrange $sorted $start $end-1] $band]
    set start $end
    set walk [lmap item $walk { expr {$item eq "lockup" ? $item : [lindex $item 0]} }]

    # A chain must not end on a synchronizer's first stage, so the last flop
    # of the segment that is not one is moved to the end.
    set k [expr {[llength $walk] - 1}]
    while {$k >= 0 && [lindex $walk $k] ne "lockup" && [is_sync_first_stage [lindex $walk $k]]} { incr k -1 }
    if {$k < 0 || [lindex $walk $k] eq "lockup"} { fail "chain $i cannot avoid ending on a synchronizer" }
    set walk [concat [lreplace $walk $k $k] [list [lindex $walk $k]]]
    lappend chains $walk
}

# STITCHING
# SDFH has only QN, so every stage inverts. Each chain has a buffer at its
# scan_in and scan_out ports. Whatever the netlist left on a scan output
# (a tie, or a buffer from a tie) is removed.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# The latch takes the launching flop's own clock net. It starts halfway
# between the two flops, and the second placement moves it only a little.
proc add_lockup {index count launch capture input} {
    set block [ord::get_db_block]
    set name "scan_lockup_${index}_$count"
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] $name]
    set output [odb::dbNet_create $block "scan_chain_${index}_lockup_$count"]
    [$latch findITerm D] connect $input
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm Q] connect $output
    lassign [$launch getLocation] x0 y0
    lassign [$capture getLocation] x1 y1
    $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $latch setPlacementStatus PLACED
    return $output
}

set buffer [$db findMaster $scan_buffer]
set report [open $results/scan_chains.txt w]
puts $report "chain flops latches clocks"
set latches 0
set index 0
foreach chain $chains {
    set in_port [$block findBTerm "$scan_in_port\[$index\]"]
    set out_port [$block findBTerm "$scan_out_port\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { fail "the netlist lacks $scan_in_port or $scan_out_port bit $index" }

    set head [odb::dbInst_create $block $buffer "scan_in_buffer_$index"]
    set head_net [odb::dbNet_create $block "scan_chain_${index}_head"]
    [$head findITerm A] connect [$in_port getNet]
    [$head findITerm Y] connect $head_net
    set previous $head_net
    set count 0
    set launch ""
    set clocks {}
    foreach item $chain next [lrange $chain 1 end] {
        if {$item eq "lockup"} {
            set previous [add_lockup $index $count $launch $next $previous]
            incr count
            continue
        }
        [$item findITerm SI] connect $previous
        set previous [output_net $item]
        set launch $item
        set clock [flop_clock $item]
        if {[lindex $clocks end] ne $clock} { lappend clocks $clock }
    }

    set out_net [$out_port getNet]
    set driver [driver_of $out_net]
    if {$driver ne "" && [$driver getTypeName] eq "dbITerm"} {
        set old [$driver getInst]
        $driver disconnect
        remove_dead $old
    }
    set tail [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$tail findITerm A] connect $previous
    [$tail findITerm Y] connect $out_net

    set flops_in_chain [expr {[llength $chain] - $count}]
    puts $report "$index $flops_in_chain $count [join $clocks ,]"
    puts "scan: chain $index, $flops_in_chain flops on [join $clocks { then }], [lockup_count $count]"
    incr latches $count
    incr index
}
close $report
puts "scan: $total flops in $scan_chains chains, [lockup_count $latches] (scan_chains.txt)"
