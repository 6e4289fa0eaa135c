# Self-test of the scan port procs in scan.tcl on a small ASAP7 netlist
# Usage: openroad -exit -no_init -threads 1 flow/common/scan_selftest.tcl (FLOW_HOME set)

source [file join [file dirname [info script]] scan.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] scan_selftest_[pid]]
file mkdir $folder

# Netlist
# scan_out is tied low through a buffer, as synthesis leaves it. The flop's
# QN stands for the end of a chain, and y is a net with one driver that the
# second case gives a second one.
set verilog [file join $folder selftest.v]
set file [open $verilog w]
puts $file {module selftest (clk, a, b, y, scan_out);
  input clk, a, b;
  output y, scan_out;
  wire tie, chain_end;
  TIELOx1_ASAP7_75t_L tie_cell (.L(tie));
  BUFx2_ASAP7_75t_L tie_buffer (.A(tie), .Y(scan_out));
  DFFHQNx1_ASAP7_75t_L last_flop (.CLK(clk), .D(a), .QN(chain_end));
  AND2x2_ASAP7_75t_L gate (.A(chain_end), .B(b), .Y(y));
endmodule}
close $file

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach group {INVBUF SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_TT_nldm_*.lib*] 0]
}
read_verilog $verilog
link_design selftest
set block [ord::get_db_block]

set failures 0
proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

# Drivers of a port's net: cell outputs and input ports
proc port_drivers {block port} {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [$bterm getName]
        }
    }
    return $drivers
}

# Case a: the tie and its buffer give way to the chain's output buffer
check {[$block findInst tie_cell] ne "NULL" && [$block findInst tie_buffer] ne "NULL"} \
    "before: tie_cell and tie_buffer drive scan_out"
check {[port_drivers $block scan_out] eq "tie_buffer"} "before: the one driver of scan_out is tie_buffer"

set chain_end [$block findNet chain_end]
set last [$block findInst last_flop]
if {[catch {scan_drive_port $block scan_out $chain_end BUFx2_ASAP7_75t_L $last} message]} {
    check 0 "scan_drive_port ran: $message"
} else {
    check {[$block findInst tie_cell] eq "NULL"} "tie_cell is gone"
    check {[$block findInst tie_buffer] eq "NULL"} "tie_buffer is gone"
    check {[$block findNet tie] eq "NULL"} "the tie net is gone"
    set drivers [port_drivers $block scan_out]
    check {[llength $drivers] == 1} "scan_out has one driver ($drivers)"
    set buffer [$block findInst [lindex $drivers 0]]
    check {$buffer ne "NULL" && [[$buffer findITerm A] getNet] eq $chain_end} \
        "that driver is a buffer on chain_end"
    check {![catch {scan_check_single_driver $block}]} "every net has one driver"
}

# Case b: a second driver on y stops the check with FLW-0919
set extra [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] extra_driver]
[$extra findITerm A] connect [$block findNet b]
[$extra findITerm Y] connect [[$block findBTerm y] getNet]
set stopped [catch {scan_check_single_driver $block} message]
check {$stopped && [string match *FLW-0919* $message]} "a net with two drivers stops the check (FLW-0919)"
puts "check said: $message"

file delete -force $folder
if {$failures} {
    puts "scan self-test: $failures failed"
    exit 1
}
puts "scan self-test: all passed"
