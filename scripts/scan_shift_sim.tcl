# Scan shift simulation of the stitched netlist through every chain

proc setting {name default} {
  global env
  return [expr {[info exists env($name)] ? $env($name) : $default}]
}

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

proc run {log args} {
  if {[catch {exec {*}$args >& $log} message]} {
    fail "[lindex $args 0] stopped, see $log"
  }
}

set started [clock seconds]
set scan_dir [setting SCAN_DIR [setting FLOW_DIR build/flow]]
set threads [setting NUM_CORES 4]
set work [setting SCAN_SIM_DIR $scan_dir/scan_sim]
file mkdir $work

# Chains as stitched, or as reordered on the clock tree for the routed netlist
# Each line of the list is: chain, position, flop or lockup, instance, clock.
# A lockup latch adds no shift cycle. The reorder keeps every chain's length.
set chain_list $scan_dir/3_scan_chains.txt
if {![info exists env(SCAN_NETLIST)] && [file exists $scan_dir/6_final.v]} {
  set chain_list $scan_dir/4_scan_chains.txt
}
set lengths {}
set listed_spares 0
set file [open $chain_list]
foreach line [split [read $file] "\n"] {
  lassign [split $line " "] chain position kind name
  if {$kind eq "flop"} {
    dict incr lengths $chain
    if {[string match spare_* $name]} {
      incr listed_spares
    }
  }
}
close $file
set chain_count [dict size $lengths]
if {$chain_count == 0} {
  fail "no chains in $chain_list"
}
set lengths [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}]

# Netlist
# A netlist given in SCAN_NETLIST is simulated as it is, else the routed
# netlist once routing has written it, else one written from the stitched
# database.
if {[info exists env(SCAN_NETLIST)]} {
  set netlist $env(SCAN_NETLIST)
} elseif {[file exists $scan_dir/6_final.v]} {
  set netlist $scan_dir/6_final.v
} else {
  set netlist $work/amiens_rmu_scan.v
  set script [open $work/write_netlist.tcl w]
  puts $script "read_db $scan_dir/3_scan.odb"
  puts $script "write_verilog $netlist"
  close $script
  run $work/write_netlist.log openroad -exit -no_init -threads $threads $work/write_netlist.tcl
}
if {![file exists $netlist]} {
  fail "no netlist $netlist"
}
puts "scan shift simulation of $netlist"
set file [open $netlist]
set text [read $file]
close $file
set flop_count [regexp -all -line {^\s*SDFH\w+\s} $text]
if {$flop_count != [tcl::mathop::+ {*}$lengths]} {
  fail "$flop_count scan flops in $netlist, [tcl::mathop::+ {*}$lengths] on the chains"
}

# Spare flops are on the chains and shift like any other, so each must be
# both in the netlist and on the list.
set spare_count [regexp -all -line {^\s*SDFH\w+\s+spare_} $text]
if {$spare_count != $listed_spares} {
  fail "$spare_count spare flops in $netlist, $listed_spares on the chains"
}
puts "scan shift simulation: $flop_count scan flops, $spare_count of them spare"


# Cell models
# Yosys turns the functions of the kit's Liberty into Verilog. It skips the
# clock gate, whose state table it cannot read, so that model is written here:
# a latch open while CLK is low, as in the cell.
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set commands {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend commands "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_[format $group $vt]"
  }
}
lappend commands "write_verilog -noattr $work/cells.v"
run $work/cells.log yosys -q -p [join $commands "; "]

set file [open $work/cells.v]
set modelled {fakeram_256x64 1 fakeregfile_128x64 1}
foreach {line name} [regexp -all -inline -line {^module (\w+)} [read $file]] {
  dict set modelled $name 1
}
close $file
set extra [open $work/cells_extra.v w]
foreach {line master pins} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(([^;]*)} $text] {
  if {[dict exists $modelled $master]} {
    continue
  }
  if {[string match ICG* $master]} {
    puts $extra "module $master (input CLK, input ENA, input SE, output GCLK);"
    puts $extra "  reg enable;"
    puts $extra "  always @* if (!CLK) enable = ENA | SE;"
    puts $extra "  assign GCLK = CLK & enable;"
    puts $extra "endmodule"
  } elseif {[string trim $pins " )"] eq ""} {
    puts $extra "module $master ();"
    puts $extra "endmodule"
  } else {
    fail "no model for $master"
  }
  dict set modelled $master 1
}
close $extra

# Ports of the top
set ports {}
foreach {line direction width name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:0\])?\s*(\w+);} $text] {
  lappend ports $direction $width $name
}
foreach required {clk scan_en test_mode scan_in scan_out rst_n axil_aresetn} {
  if {[lsearch -exact $ports $required] < 0} {
    fail "the netlist has no port $required"
  }
}

# Bench
# Each chain gets its own pseudo-random stream, then all 0, all 1 and random
# again, every phase longer than the longest chain. The bit applied before
# edge j must come out after edge j+L-1 for a chain of L flops, inverted when
# L is odd, because every SDFHx1 passes QN on.
set longest [tcl::mathfunc::max {*}$lengths]
set bench [open $work/scan_shift_tb.sv w]
puts $bench "`timescale 1ns/1ps"
puts $bench "module scan_shift_tb;"
puts $bench ""
puts $bench "  localparam int Chains = $chain_count;"
puts $bench "  localparam int Length \[Chains\] = '{[join $lengths {, }]};"
puts $bench "  localparam int Phase = [expr {$longest + 64}];"
puts $bench "  localparam int Cycles = 4 * Phase;"
puts $bench ""
set connections {}
foreach {direction width name} $ports {
  if {$direction eq "input"} {
    puts $bench "  logic $width $name = '0;"
  } else {
    puts $bench "  wire $width $name;"
  }
  lappend connections "    .$name\($name\)"
}
puts $bench ""
puts $bench "  amiens_rmu dut (\n[join $connections ",\n"]\n  );"
puts $bench {
  bit applied [Chains][Cycles];
  bit seen [Chains][Cycles];
  logic [31:0] stream [Chains];
  int failed = 0;

  always #5 clk = ~clk;

  function automatic bit next_bit(int chain, int cycle);
    stream[chain] = {stream[chain][30:0], stream[chain][31] ^ stream[chain][21] ^ stream[chain][1] ^ stream[chain][0]};
    case (cycle / Phase)
      1: return 1'b0;
      2: return 1'b1;
      default: return stream[chain][0];
    endcase
  endfunction

  // Errors of a chain read with a given delay and polarity
  function automatic int errors(int chain, int delay, bit inverted);
    int count = 0;
    for (int cycle = delay - 1; cycle < Cycles; cycle++) begin
      count += int'(seen[chain][cycle] != (applied[chain][cycle - delay + 1] ^ inverted));
    end
    return count;
  endfunction

  initial begin
    bit inverted;
    bit found_inverted;
    string polarity;
    int wrong;
    int found;

    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    for (int chain = 0; chain < Chains; chain++) begin
      stream[chain] = 32'h1234_5678 + 32'h9e37_79b9 * chain;
    end

    for (int cycle = 0; cycle <= Cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle > 0) begin
          seen[chain][cycle - 1] = scan_out[chain];
        end
        if (cycle < Cycles) begin
          applied[chain][cycle] = next_bit(chain, cycle);
          scan_in[chain] = applied[chain][cycle];
        end
      end
    end

    for (int chain = 0; chain < Chains; chain++) begin
      inverted = Length[chain] % 2 == 1;
      wrong = errors(chain, Length[chain], inverted);
      polarity = inverted ? "inverted" : "true";
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %s, %0d bits out after %0d shift cycles, random, all 0 and all 1",
                 chain, Length[chain], polarity, Cycles - Length[chain] + 1, Length[chain]);
      end else begin
        found = 0;
        failed++;
        for (int delay = 1; delay <= 2 * Phase && found == 0; delay++) begin
          for (int flip = 0; flip < 2 && found == 0; flip++) begin
            if (errors(chain, delay, flip[0]) == 0) begin
              found = delay;
              found_inverted = flip[0];
            end
          end
        end
        if (found != 0) begin
          polarity = found_inverted ? "inverted" : "true";
          $display("chain %0d: %0d of %0d bits wrong for %0d flops; the pattern comes out %s after %0d shift cycles",
                   chain, wrong, Cycles - Length[chain] + 1, Length[chain], polarity, found);
        end else begin
          $display("chain %0d: %0d of %0d bits wrong for %0d flops; no shifted copy of the pattern comes out, so the chain is broken",
                   chain, wrong, Cycles - Length[chain] + 1, Length[chain]);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles at 100 MHz", Chains, Cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, Chains);
    end
    $finish;
  end

endmodule}
close $bench

# Build and run
# Flops start from random values. Only bits that passed a whole chain are judged.
set macros [lmap name {fakeram_256x64 fakeregfile_128x64} {file normalize rtl/models/$name.sv}]
run $work/verilator.log verilator --binary --timing -j $threads --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique --Mdir $work/obj \
  $work/scan_shift_tb.sv $netlist $work/cells.v $work/cells_extra.v {*}$macros
set built [clock seconds]
catch {exec $work/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+[setting SCAN_SEED 1] >& $work/run.log}
set file [open $work/run.log]
set output [read $file]
close $file
puts -nonewline $output
puts "scan shift simulation: [expr {$built - $started}] s to build, [expr {[clock seconds] - $built}] s to run"
if {![regexp -line {^SCAN SHIFT PASS} $output]} {
  if {![regexp -line {^SCAN SHIFT FAIL} $output]} {
    fail "the bench ended without a result, see $work/run.log"
  }
  exit 1
}
