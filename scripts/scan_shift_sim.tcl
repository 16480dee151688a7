# Scan chains of a netlist, traced for scan_shift_sim.sh, and its shift testbench

set platform $::env(FLOW_HOME)/platforms/asap7
set netlists $::env(SCAN_NETLISTS)
set work $::env(SCAN_WORK)
set max_chain 700
set first_stage *first_stage*

# Tracing back from a net through buffers and inverters to a flop or a port
proc chain_source {net} {
  set inversions 0
  for {set steps 0} {$steps < 100} {incr steps} {
    if {$net eq "NULL"} {
      return [list cut "" $inversions]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          return [list port [$port getName] $inversions]
        }
      }
      return [list cut "[$net getName] has no driver" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return [list flop $inst $inversions]
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1 || ![regexp {^(INV|BUF|HB)} $master -> kind]} {
      return [list cut "[$inst getName] ($master) on the path" $inversions]
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list cut "more than 100 cells between two flops" $inversions]
}

# The level of a flop: the instance it was flattened from, or the top
proc flop_level {inst top} {
  if {[regexp {^([^/]+)/} [$inst getName] -> level]} {
    return $level
  }
  return $top
}

# Libraries: the kit's cells of every Vt and the macros that the netlists use
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set modules {}
set masters {}
foreach netlist $netlists {
  set file [open $netlist]
  set text [read $file]
  close $file
  lappend modules {*}[regexp -all -inline -line {^\s*module\s+(\w+)} $text]
  foreach {line master} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s+\(\.} $text] {
    dict set masters $master 1
  }
}
set modules [lmap {line name} $modules {set name}]
set top [lindex $modules 0]
foreach master [dict keys $masters] {
  if {[string match *_ASAP7_75t_* $master] || $master in $modules} {
    continue
  }
  if {![file exists $platform/lef/$master.lef]} {
    error "no LEF for $master"
  }
  read_lef $platform/lef/$master.lef
}

foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]

# a deliberate fault from tests/cases, to see the check fail; the
# simulation then reads the edited copy
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
  write_verilog $work/edited.v
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    dict set flops [$inst getName] $master
  }
}

# Chains, from each scan output back to its scan input
set outputs {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} {
    lappend outputs [list $index $port]
  }
}
set outputs [lsort -integer -index 0 $outputs]
if {![llength $outputs] || [lindex $outputs end 0] != [llength $outputs] - 1} {
  error "$top has no scan_out\[0\] to scan_out\[[expr {[llength $outputs] - 1}]\]"
}

set chained {}
set problems {}
set table {}
foreach entry $outputs {
  lassign $entry index port
  set length 0
  set inverted 0
  set levels {}
  set last ""
  lassign [chain_source [$port getNet]] kind object inversions
  while {$kind eq "flop"} {
    set name [$object getName]
    if {[dict exists $chained $name]} {
      lappend problems "chain $index meets $name a second time"
      set kind cut
      set object "a loop"
      break
    }
    if {![string match SDFH* [dict get $flops $name]]} {
      lappend problems "chain $index holds $name ([dict get $flops $name]), not a rising-edge scan flop"
      set kind cut
      set object "a flop without a scan input"
      break
    }
    if {$last eq ""} {
      set last $name
    }
    dict set chained $name $index
    dict set levels [flop_level $object $top] 1
    incr length
    set inverted [expr {$inverted + $inversions + 1}]
    lassign [chain_source [[$object findITerm SI] getNet]] kind object inversions
  }
  set inverted [expr {($inverted + $inversions) % 2}]

  set start $object
  if {$kind ne "port"} {
    lappend problems "chain $index is cut after $length flops: $object"
    set start none
  } elseif {$start ne "scan_in\[$index\]"} {
    lappend problems "scan_out\[$index\] is fed from $start"
  }
  if {$length == 0} {
    lappend problems "chain $index holds no flop"
  }
  if {$length > $max_chain} {
    lappend problems "chain $index holds $length flops, over $max_chain"
  }
  if {[dict size $levels] > 1} {
    lappend problems "chain $index crosses levels: [dict keys $levels]"
  }
  if {[string match $first_stage $last]} {
    lappend problems "chain $index ends on synchronizer stage $last"
  }
  lappend table [list $index $length $inverted $start [join [dict keys $levels] ,] $last]
}

set unchained {}
dict for {name master} $flops {
  if {![dict exists $chained $name]} {
    lappend unchained $name
  }
}
if {[llength $unchained]} {
  lappend problems "[llength $unchained] of [dict size $flops] flops on no chain, for example [lindex $unchained 0]"
}

set file [open $work/chains.txt w]
puts $file "# scan_out length inverted scan_in level last_flop"
foreach row $table {
  puts $file [join $row " "]
}
close $file
set file [open $work/structure.txt w]
foreach problem $problems {
  puts $file "FAIL $problem"
}
puts $file "flops [dict size $flops] chained [dict size $chained] chains [llength $table]"
close $file

# Shift testbench: scan_en and test_mode high, scan_clk (or clk) at 10 ns,
# every other input low
set shift_clock [expr {[$block findBTerm scan_clk] ne "NULL" ? "scan_clk" : "clk"}]
set widths {}
set directions {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set bit 0
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  dict set directions $name [$port getIoType]
  if {![dict exists $widths $name] || [dict get $widths $name] <= $bit} {
    dict set widths $name [expr {$bit + 1}]
  }
}
set longest 0
foreach row $table {
  set longest [expr {max($longest, [lindex $row 1])}]
}
set cycles [expr {$longest + 64}]

set ports {}
dict for {name width} $widths {
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {[dict get $directions $name] eq "INPUT"} {
    lappend ports "  logic ${range}$name = '0;"
  } else {
    lappend ports "  wire ${range}$name;"
  }
}
set connections [lmap name [dict keys $widths] {format "    .%s(%s)" $name $name}]
set chain_table {}
foreach row $table {
  lassign $row index length inverted
  lappend chain_table "    length\[$index\] = $length;" "    inverted\[$index\] = $inverted;"
}
set test_mode [expr {[dict exists $widths test_mode] ? "\n    test_mode = 1'b1;" : ""}]

# A bit applied before edge t must be seen at scan_out after edge t + length - 1.
set template {// Generated by scripts/scan_shift_sim.tcl from @TOP@
`timescale 1ns/10ps
module scan_shift_tb;

@PORTS@

  @TOP@ dut (
@CONNECTIONS@
  );

  localparam int CHAINS = @CHAINS@;
  localparam int CYCLES = @CYCLES@;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit stream [CHAINS][CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int seed = 1;
  int failed = 0;

  always #5 @CLOCK@ = ~@CLOCK@;

  initial begin
@CHAIN_TABLE@
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_wrong[chain] = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) stream[chain][cycle] = $random(seed);
    end

    scan_en = 1'b1;@TEST_MODE@
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle];
      @(posedge @CLOCK@);
      @(negedge @CLOCK@);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== (stream[chain][cycle - length[chain] + 1] ^ inverted[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] == 0 || wrong[chain] > 0) failed++;
      $display("%s chain %0d: %0d flops, %0d bits out, %0d wrong (first at cycle %0d)",
        (compared[chain] > 0 && wrong[chain] == 0) ? "PASS" : "FAIL", chain, length[chain],
        compared[chain], wrong[chain], first_wrong[chain]);
    end
    $display("SHIFT %s, %0d of %0d chains shift correctly", failed ? "FAIL" : "PASS", CHAINS - failed, CHAINS);
    $finish;
  end

endmodule
}
set file [open $work/scan_shift_tb.sv w]
puts -nonewline $file [string map [list @TOP@ $top @PORTS@ [join $ports \n] @CONNECTIONS@ [join $connections ",\n"] \
  @CHAINS@ [llength $table] @CYCLES@ $cycles @CLOCK@ $shift_clock @CHAIN_TABLE@ [join $chain_table \n] \
  @TEST_MODE@ $test_mode] $template]
close $file
puts "scan_shift_sim: traced [llength $table] chains of $top, [llength $problems] structure problems"
