# ============================================================================
# scan_shift.tcl : scan shift simulation of a gate-level netlist
# ============================================================================
# Arguments are netlists. The module that no other one instantiates is
# simulated, so a top is given together with the netlist of its hardened
# block.

set root    [file normalize [file join [file dirname [info script]] ..]]
set threads [expr {[info exists ::env(SCAN_THREADS)] ? $::env(SCAN_THREADS) : 4}]
set started [clock seconds]

# Shift mode: both clocks in phase, enables on. The reset synchronisers
# are bypassed in test mode, so rst_n and presetn reach their domains
# directly and are held released.
set clocks {clk pclk}
set held   {scan_en 1 test_mode 1 rst_n 1 presetn 1}

# Fewest bits that the delay search compares
set tail 64

proc fail {message} {
    puts stderr "scan_shift: FAIL: $message"
    exit 1
}

# Run a tool under a time limit into its own log
proc run {name seconds args} {
    set log [file join $::work $name.log]
    if {[catch {exec timeout $seconds {*}$args >& $log}]} {
        if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
            fail "$name timed out after $seconds s"
        }
        if {[file readable $log]} {
            set channel [open $log]
            set lines [split [string trimright [read $channel] \n] \n]
            close $channel
            puts stderr [join [lrange $lines end-20 end] \n]
        }
        fail "$name stopped, see $log"
    }
    return $log
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
foreach tool {yosys verilator timeout} {
    if {[auto_execok $tool] eq ""} { fail "$tool not found" }
}
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
if {![llength $argv]} { fail "no netlist given" }

set netlists {}
foreach path $argv {
    set path [file normalize $path]
    if {![file readable $path]} { fail "cannot read $path" }
    lappend netlists $path
}

set memories [lmap name {fakeram_256x64 fakeregfile_128x64} { file join $root models $name.sv }]

set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach threshold {LVT RVT SLVT} {
        set found [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib*]
        if {[llength $found] != 1} { fail "expected one $group $threshold TT library, found [llength $found]" }
        lappend libraries {*}$found
    }
}
foreach path $memories {
    if {![file readable $path]} { fail "cannot read $path" }
}

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
# Bits are named name[index], escaped or not. Constants read as '0 and open
# bits of a concatenation as 'open, so that they never match a net.

proc identifier {token} {
    if {[string index $token 0] eq "\\"} {
        return [string range $token 1 end]
    }
    if {![regexp {^[A-Za-z_]} $token]} {
        error "identifier expected at '$token'"
    }
    return $token
}

proc expect {wanted} {
    global tokens position
    set token [lindex $tokens $position]
    if {$token ne $wanted} {
        error "'$wanted' expected at '$token', token $position"
    }
    incr position
}

# Optional [msb:lsb] of a declaration
proc declared_range {} {
    global tokens position
    if {[lindex $tokens $position] ne "\["} { return {} }
    set msb [lindex $tokens $position+1]
    set lsb [lindex $tokens $position+3]
    incr position 2
    expect :
    incr position
    expect \]
    return [list $msb $lsb]
}

proc bit_range {msb lsb} {
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set indices {}
    for {set index $msb} {$index != $lsb + $step} {incr index $step} {
        lappend indices $index
    }
    return $indices
}

proc expression {module} {
    global tokens position
    set token [lindex $tokens $position]

    if {$token eq "\{"} {
        incr position
        set bits {}
        while 1 {
            if {[lindex $tokens $position] in {, \}}} {
                lappend bits 'open
            } else {
                lappend bits {*}[expression $module]
            }
            set token [lindex $tokens $position]
            incr position
            if {$token eq "\}"} { return $bits }
            if {$token ne ","} { error "',' expected at '$token', token $position" }
        }
    }

    if {[regexp {^(\d+)'} $token -> width]} {
        incr position
        return [lrepeat $width '0]
    }
    if {$token eq ")"} {
        return {}
    }

    set name [identifier $token]
    incr position
    if {[lindex $tokens $position] eq "\["} {
        set msb [lindex $tokens $position+1]
        if {[lindex $tokens $position+2] eq ":"} {
            set lsb [lindex $tokens $position+3]
            incr position 4
            expect \]
            return [lmap index [bit_range $msb $lsb] { string cat $name \[ $index \] }]
        }
        incr position 2
        expect \]
        return [list "$name\[$msb\]"]
    }
    if {[info exists ::range($module,$name)]} {
        return [lmap index [bit_range {*}$::range($module,$name)] { string cat $name \[ $index \] }]
    }
    return [list $name]
}

# Module headers, declarations, assigns and named-pin instances
proc read_netlist {path design} {
    global tokens position
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {\(\*.*?\*\)} $text { } text
    regsub -all -line {^\s*//.*$} $text {} text
    set tokens [regexp -all -inline {\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S} $text]
    set position 0
    set count [llength $tokens]

    while {$position < $count} {
        expect module
        set module [identifier [lindex $tokens $position]]
        incr position
        if {[info exists ::ports($module)]} { error "module $module is defined twice" }
        set order {}
        if {[lindex $tokens $position] eq "("} {
            incr position
            while {[lindex $tokens $position] ne ")"} {
                set token [lindex $tokens $position]
                if {$token ne ","} { lappend order [identifier $token] }
                incr position
            }
            incr position
        }
        expect \;
        set ::instances($module) {}
        set ::assigns($module)   {}

        while 1 {
            if {$position >= $count} { error "$module has no endmodule" }
            set token [lindex $tokens $position]
            incr position
            switch -- $token {
                endmodule {
                    break
                }
                input - output - inout - wire {
                    if {[lindex $tokens $position] in {wire reg logic}} { incr position }
                    set range [declared_range]
                    while 1 {
                        set name [identifier [lindex $tokens $position]]
                        incr position
                        if {[llength $range]} { set ::range($module,$name) $range }
                        if {$token ne "wire"} { set direction($name) $token }
                        if {[lindex $tokens $position] ne ","} break
                        incr position
                    }
                    expect \;
                }
                assign {
                    set left [expression $module]
                    expect =
                    set right [expression $module]
                    expect \;
                    if {[llength $left] != [llength $right]} { error "$module: assign of unequal widths" }
                    foreach target $left source $right {
                        lappend ::assigns($module) $target $source
                    }
                }
                default {
                    if {!$design} { error "$module: unexpected '$token' in a cell port list" }
                    set master   [identifier $token]
                    set instance [identifier [lindex $tokens $position]]
                    incr position
                    expect (
                    set pins {}
                    while {[lindex $tokens $position] ne ")"} {
                        expect .
                        set pin [identifier [lindex $tokens $position]]
                        incr position
                        expect (
                        lappend pins $pin [expression $module]
                        expect )
                        if {[lindex $tokens $position] eq ","} { incr position }
                    }
                    incr position
                    expect \;
                    lappend ::instances($module) $instance
                    set ::master($module,$instance) $master
                    set ::raw($module,$instance)    $pins
                }
            }
        }

        set ports {}
        foreach name $order {
            if {![info exists direction($name)]} { error "$module: port $name has no direction" }
            set range [expr {[info exists ::range($module,$name)] ? $::range($module,$name) : {}}]
            lappend ports [list $direction($name) $name {*}$range]
            if {[llength $range]} {
                foreach index [bit_range {*}$range] {
                    set ::direction($module,$name\[$index\]) $direction($name)
                }
            } else {
                set ::direction($module,$name) $direction($name)
            }
        }
        array unset direction
        set ::ports($module) $ports
        if {$design} { lappend ::designs $module }
    }
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The Liberty reader leaves clock gates out. Port lists of every cell and
# memory come from blackboxes written alongside the models.
set channel [open [lindex $netlists 0]]
set head [read $channel 65536]
close $channel
if {![regexp {\mmodule\s+\\?([\w$]+)} $head -> first]} {
    fail "no module in [lindex $netlists 0]"
}
# One folder a netlist, named with its flow variant's folder
set netlist [lindex $netlists 0]
set work [file join $root build scan $first.[file tail [file dirname $netlist]].[file rootname [file tail $netlist]]]
file mkdir $work

set ::env(TMPDIR) /tmp
set script [file join $work models.ys]
set channel [open $script w]
foreach path $libraries {
    puts $channel "read_liberty -ignore_miss_func $path"
}
puts $channel "write_verilog -noattr [file join $work cells.v]"
puts $channel "read_verilog -sv [join $memories]"
puts $channel "blackbox *"
puts $channel "write_verilog -noattr -blackboxes [file join $work ports.v]"
close $channel
run models 300 yosys -q -s $script

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
set designs {}
if {[catch {read_netlist [file join $work ports.v] 0} message]} {
    fail "cells: $message"
}
foreach path $netlists {
    if {[catch {read_netlist $path 1} message]} {
        fail "[file tail $path]: $message"
    }
}

# Top: the one design module that no other instantiates
set used {}
foreach module $designs {
    foreach instance $instances($module) {
        dict set used $master($module,$instance) 1
    }
}
set tops {}
foreach module $designs {
    if {![dict exists $used $module]} { lappend tops $module }
}
if {[llength $tops] != 1} { fail "expected one top module, found: $tops" }
set top [lindex $tops 0]

# Clock gates get a latch model, and cells without pins an empty one
set gates {}
set empty {}
foreach module $designs {
    foreach instance $instances($module) {
        set cell $master($module,$instance)
        if {[info exists ports($cell)]} continue
        if {[string match ICG* $cell]} {
            dict set gates $cell 1
        } elseif {![llength $raw($module,$instance)]} {
            dict set empty $cell 1
        } else {
            fail "no model for $cell ($instance in $module)"
        }
    }
}
set channel [open [file join $work extra.v] w]
foreach cell [dict keys $gates] {
    set ports($cell) {{input CLK} {input ENA} {input SE} {output GCLK}}
    foreach port $ports($cell) {
        set direction($cell,[lindex $port 1]) [lindex $port 0]
    }
    puts $channel "module $cell (CLK, ENA, SE, GCLK);"
    puts $channel "    input  CLK;"
    puts $channel "    input  ENA;"
    puts $channel "    input  SE;"
    puts $channel "    output GCLK;"
    puts $channel "    reg    enabled;"
    puts $channel "    always @(CLK or ENA or SE)"
    puts $channel "        if (!CLK) enabled = ENA | SE;"
    puts $channel "    assign GCLK = CLK & enabled;"
    puts $channel "endmodule"
}
foreach cell [dict keys $empty] {
    set ports($cell) {}
    puts $channel "module $cell;"
    puts $channel "endmodule"
}
close $channel

# Pins to bits, and the driver of every net
foreach module $designs {
    foreach port $ports($module) {
        lassign $port kind name msb lsb
        if {$kind ne "input"} continue
        if {$msb ne ""} {
            foreach index [bit_range $msb $lsb] { set driver($module,$name\[$index\]) port }
        } else {
            set driver($module,$name) port
        }
    }
    foreach {target source} $assigns($module) {
        if {[info exists driver($module,$target)]} { fail "$module: $target has two drivers" }
        set driver($module,$target) [list assign $source]
    }
    foreach instance $instances($module) {
        set cell $master($module,$instance)
        set pins {}
        foreach {pin bits} $raw($module,$instance) {
            if {![llength $bits]} continue
            if {[info exists range($cell,$pin)]} {
                set names [lmap index [bit_range {*}$range($cell,$pin)] { string cat $pin \[ $index \] }]
            } else {
                set names [list $pin]
            }
            if {[llength $names] != [llength $bits]} {
                fail "$module: $instance.$pin has [llength $bits] bits, $cell has [llength $names]"
            }
            foreach name $names net $bits {
                if {![info exists direction($cell,$name)]} { fail "$module: $cell has no pin $name ($instance)" }
                dict set pins $name $net
                if {$direction($cell,$name) ne "output" || [string index $net 0] eq "'"} continue
                if {[info exists driver($module,$net)]} { fail "$module: $net has two drivers" }
                set driver($module,$net) [list pin $instance $name]
            }
        }
        set connections($module,$instance) $pins
    }
}
array unset raw

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
# Back from a scan output through buffers, inverters, scan flops (SI to
# QN or Q) and hardened blocks, to the input port that feeds it. The clock
# ports of the flops passed give the chain's domain.

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {module net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![info exists ::driver($module,$net)]} { return "" }
        lassign $::driver($module,$net) kind instance pin
        if {$kind eq "port"} { return $net }
        if {$kind eq "assign"} {
            set net $instance
            continue
        }
        set cell $::master($module,$instance)
        if {[string match ICG* $cell]} {
            set input CLK
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set input A
        } else {
            return ""
        }
        set pins $::connections($module,$instance)
        if {![dict exists $pins $input]} { return "" }
        set net [dict get $pins $input]
    }
    return ""
}

proc visit {module key chain} {
    if {[info exists ::visited($module,$key)]} {
        error "$key of $module lies on $::visited($module,$key) and on $chain"
    }
    set ::visited($module,$key) $chain
}

proc trace {module net chain} {
    set length   0
    set inverted 0
    set roots    {}
    set from     $net
    set limit    [expr {[llength $::instances($module)] + 16}]
    for {set step 0} {$step < $limit} {incr step} {
        if {[string index $net 0] eq "'"} { error "$from is tied off" }
        if {![info exists ::driver($module,$net)]} { error "$from ($net) has no driver" }
        lassign $::driver($module,$net) kind instance pin
        if {$kind eq "port"} {
            return [list $net $length $inverted $roots]
        }
        if {$kind eq "assign"} {
            set net $instance
            continue
        }

        set cell $::master($module,$instance)
        set pins $::connections($module,$instance)
        if {$cell in $::designs} {
            visit $module "$instance $pin" $chain
            if {![info exists ::through($cell,$pin)]} {
                if {[catch {trace $cell $pin "$cell $pin"} result]} {
                    set ::through($cell,$pin) [list error $result]
                } else {
                    set ::through($cell,$pin) [list ok $result]
                }
            }
            lassign $::through($cell,$pin) status result
            if {$status eq "error"} { error "in $instance ($cell): $result" }
            lassign $result port sublength subinverted subroots
            incr length $sublength
            set inverted [expr {$inverted ^ $subinverted}]
            foreach subroot [dict keys $subroots] {
                set root ""
                if {$subroot ne "" && [dict exists $pins $subroot]} {
                    set root [clock_root $module [dict get $pins $subroot]]
                }
                dict set roots $root 1
            }
            set from "$port of $instance"
        } elseif {[info exists ::direction($cell,SI)] && $pin in {Q QN}} {
            visit $module $instance $chain
            incr length
            set inverted [expr {$inverted ^ ($pin eq "QN")}]
            set root ""
            if {[dict exists $pins CLK]} { set root [clock_root $module [dict get $pins CLK]] }
            dict set roots $root 1
            set port SI
            set from "SI of $instance"
        } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "Y"} {
            set port A
        } elseif {[regexp {^(INV|CKINV)} $cell] && $pin eq "Y"} {
            set inverted [expr {!$inverted}]
            set port A
        } else {
            error "$from is driven by $pin of $cell $instance"
        }
        if {![dict exists $pins $port]} { error "$port of $instance is open" }
        set net [dict get $pins $port]
    }
    error "$from lies on a loop"
}

if {![info exists range($top,scan_out)] || ![info exists range($top,scan_in)]} {
    fail "$top has no scan_in and scan_out vectors"
}
lassign $range($top,scan_out) msb lsb
if {$lsb != 0 || $range($top,scan_in) ne $range($top,scan_out)} {
    fail "scan_in and scan_out of $top are not both \[$msb:0\]"
}
set chains [expr {$msb + 1}]

set broken  0
set longest 0
set total   0
set domain_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {[catch {trace $top "scan_out\[$chain\]" "chain $chain"} result]} {
        set trace($chain) [list error $result]
        incr broken
        continue
    }
    lassign $result port length inverted roots
    if {$port ne "scan_in\[$chain\]"} {
        set trace($chain) [list error "scan_out\[$chain\] comes from $port through $length flops"]
        incr broken
        continue
    }
    set trace($chain) [list ok $length $inverted]
    set longest [expr {max($longest, $length)}]
    incr total $length

    if {[dict size $roots] != 1 || [dict exists $roots ""]} {
        set domain($chain) ""
        set unclocked($chain) "clock not found on every flop ([join [lmap root [dict keys $roots] {expr {$root eq "" ? "none" : $root}}] {, }])"
    } else {
        set domain($chain) [lindex [dict keys $roots] 0]
        dict lappend domain_chains $domain($chain) $chain
    }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# No chain may be longer than 1.1 times the mean of its clock domain
set balance 1.1
set balance_lines {}
dict for {clock members} $domain_chains {
    set sum 0
    foreach chain $members { incr sum [lindex $trace($chain) 1] }
    set mean  [expr {double($sum) / [llength $members]}]
    set limit [expr {$balance * $mean}]
    set most  0
    foreach chain $members {
        set length [lindex $trace($chain) 1]
        set most [expr {max($most, $length)}]
        if {$length > $limit} {
            set unbalanced($chain) [format "%d flops, %.2f times the %s mean of %.1f" $length [expr {$length / $mean}] $clock $mean]
        }
    }
    lappend balance_lines [format "scan_shift: %s, %d of %d chains, mean %.1f, longest %d (%.2f of the mean, limit %.2f)" \
        $clock [llength $members] $chains $mean $most [expr {$most / $mean}] $balance]
}

# Every scan flop and every block's scan output once on a chain
set missed {}
foreach module $designs {
    set own($module) 0
    foreach instance $instances($module) {
        set cell $master($module,$instance)
        if {[info exists direction($cell,SI)]} {
            incr own($module)
            if {![info exists visited($module,$instance)]} { lappend missed "$instance of $module" }
        }
        if {$module eq $top && $cell in $designs} {
            foreach port $ports($cell) {
                lassign $port kind name msb lsb
                if {$kind ne "output" || $name ne "scan_out"} continue
                foreach index [bit_range $msb $lsb] {
                    set key "$instance scan_out\[$index\]"
                    if {![info exists visited($top,$key)]} {
                        lappend missed "scan_out\[$index\] of $instance"
                    }
                }
            }
        }
    }
}

proc flat_flops {module} {
    set count $::own($module)
    foreach instance $::instances($module) {
        set cell $::master($module,$instance)
        if {$cell in $::designs} { incr count [flat_flops $cell] }
    }
    return $count
}
puts "scan_shift: $top, $chains chains, [flat_flops $top] scan flops"
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign $trace($chain) status length inverted
    if {$status eq "ok"} {
        puts [format "scan_shift: chain %-2d length %5d  %-8s  %s" $chain $length [expr {$inverted ? "inverted" : "true"}] \
            [expr {$domain($chain) eq "" ? "no clock" : $domain($chain)}]]
    } else {
        puts [format "scan_shift: chain %-2d broken: %s" $chain $length]
    }
}
foreach line $balance_lines { puts $line }
if {[llength $missed]} {
    puts "scan_shift: [llength $missed] scan flops or block outputs on no chain, first [lindex $missed 0]"
}
if {$broken == $chains} { fail "no chain could be traced" }

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# The input is applied in the low phase and scan_out sampled 1 ns later, so
# a chain of n flops returns bit t at sample t + n.
set cycles [expr {2 * $longest + $tail}]

set lengths    {}
set polarities {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign $trace($chain) status length inverted
    if {$status eq "ok"} {
        lappend lengths $length
        lappend polarities $inverted
    } else {
        lappend lengths -1
        lappend polarities 0
    }
}
set connections_text {}
foreach port $ports($top) {
    lassign $port kind name
    if {$kind eq "input" && $name in $clocks} {
        lappend connections_text ".$name (clock)"
    } elseif {$kind eq "input" && [dict exists $held $name]} {
        lappend connections_text ".$name (1'b[dict get $held $name])"
    } elseif {$name in {scan_in scan_out}} {
        lappend connections_text ".$name ($name)"
    } elseif {$kind eq "input"} {
        lappend connections_text ".$name ('0)"
    } else {
        lappend connections_text ".$name ()"
    }
}
set hookup     [join $connections_text ",\n        "]
set lengths    [join $lengths {, }]
set polarities [join $polarities {, }]

set bench [file join $work scan_shift_tb.sv]
set channel [open $bench w]
puts $channel [subst -nocommands {`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = $chains;
    localparam int CYCLES = $cycles;
    localparam int TAIL   = $tail;
    localparam int LENGTH   [CHAINS] = '{$lengths};
    localparam bit INVERTED [CHAINS] = '{$polarities};

    logic              clock   = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    bit   [31:0]       state [CHAINS];
    bit                sent  [CHAINS][CYCLES];
    bit                seen  [CHAINS][CYCLES];

    $top dut (
        $hookup
    );

    // Delay and polarity at which scan_out repeats scan_in, or -1
    function automatic int follows(int chain, output bit polarity);
        for (int delay = 0; delay <= CYCLES - TAIL; delay++) begin
            for (int flip = 0; flip < 2; flip++) begin
                int t;
                for (t = delay; t < CYCLES; t++) begin
                    if (seen[chain][t] != (sent[chain][t - delay] ^ flip[0])) break;
                end
                if (t == CYCLES) begin
                    polarity = flip[0];
                    return delay;
                end
            end
        end
        polarity = 1'b0;
        return -1;
    endfunction

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h2545f491 ^ (32'h9e3779b9 * (chain + 1));
        end

        // Shift
        for (int t = 0; t < CYCLES; t++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] = state[chain] ^ (state[chain] << 13);
                state[chain] = state[chain] ^ (state[chain] >> 17);
                state[chain] = state[chain] ^ (state[chain] << 5);
                sent[chain][t] = state[chain][0];
                scan_in[chain] = state[chain][0];
            end
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][t] = scan_out[chain];
            end
            #4 clock = 1'b1;
            #5 clock = 1'b0;
        end

        // Compare
        for (int chain = 0; chain < CHAINS; chain++) begin
            int errors;
            int delay;
            bit polarity;
            errors = 0;
            if (LENGTH[chain] >= 0) begin
                for (int t = LENGTH[chain]; t < CYCLES; t++) begin
                    if (seen[chain][t] != (sent[chain][t - LENGTH[chain]] ^ INVERTED[chain])) errors++;
                end
                \$display("scan_shift_tb: chain %0d compared %0d bits, %0d mismatches",
                         chain, CYCLES - LENGTH[chain], errors);
            end
            if (LENGTH[chain] < 0 || errors != 0) begin
                delay = follows(chain, polarity);
                if (delay < 0) begin
                    \$display("scan_shift_tb: chain %0d repeats scan_in at no delay", chain);
                end else begin
                    \$display("scan_shift_tb: chain %0d repeats scan_in after %0d cycles, %s",
                             chain, delay, polarity ? "inverted" : "true");
                end
            end
        end
        \$display("scan_shift_tb: done");
        \$finish;
    end

endmodule}]
close $channel

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
set traced [clock seconds]
set sources [concat $netlists [list [file join $work cells.v] [file join $work extra.v]] $memories [list $bench]]
# The scoped DFG pass took three minutes on the flat top, and the model runs
# in seconds unoptimised, so both are left out.
run verilator 1500 verilator --binary --timing -j $threads --top-module scan_shift_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -fno-dfg-scoped -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir [file join $work obj] -o scan_shift_tb {*}$sources
set built [clock seconds]
set log [run simulation 600 [file join $work obj scan_shift_tb] +verilator+quiet]
set simulated [clock seconds]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set channel [open $log]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set done 0
foreach line $lines {
    if {[regexp {^scan_shift_tb: chain (\d+) compared (\d+) bits, (\d+) mismatches$} $line -> chain bits errors]} {
        set compared($chain) [list $bits $errors]
    } elseif {[regexp {^scan_shift_tb: chain (\d+) repeats scan_in after (\d+) cycles, (true|inverted)$} $line -> chain delay polarity]} {
        set observed($chain) "scan_out repeats scan_in after $delay cycles, $polarity"
    } elseif {[regexp {^scan_shift_tb: chain (\d+) repeats scan_in at no delay$} $line -> chain]} {
        set observed($chain) "scan_out repeats scan_in at no delay"
    } elseif {$line eq "scan_shift_tb: done"} {
        set done 1
    } elseif {[regexp {^- \S+:\d+: Verilog \$finish$} $line]} {
    } else {
        fail "unparsed simulation line: $line"
    }
}
if {!$done} { fail "simulation ended early, see $log" }

set failed 0
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign $trace($chain) status length inverted
    set notes {}
    if {$status ne "ok"} {
        lappend notes "broken: $length"
    } elseif {![info exists compared($chain)]} {
        fail "no comparison reported for chain $chain"
    } else {
        lassign $compared($chain) bits errors
        if {$bits != $cycles - $length || $bits <= $length} {
            fail "chain $chain compared $bits bits, expected [expr {$cycles - $length}]"
        }
        if {$errors} { lappend notes "$errors of $bits bits differ" }
    }
    if {[info exists observed($chain)]} { lappend notes $observed($chain) }
    if {[info exists unclocked($chain)]} { lappend notes $unclocked($chain) }
    if {[info exists unbalanced($chain)]} { lappend notes "unbalanced: $unbalanced($chain)" }
    if {[llength $notes]} {
        puts "scan_shift: chain $chain FAIL: [join $notes {, }]"
        incr failed
    } else {
        puts "scan_shift: chain $chain PASS, $length flops, $bits bits compared"
    }
}

set times "trace [expr {$traced - $started}] s, build [expr {$built - $traced}] s, run [expr {$simulated - $built}] s"
if {$failed || [llength $missed]} {
    fail "$failed of $chains chains of $top broken or unbalanced, [llength $missed] scan flops or block outputs on no chain ($times)"
}
puts "scan_shift: PASS, $chains chains of $top, $total flops shifted ($times)"
