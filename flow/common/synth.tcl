# ============================================================================
# synth.tcl : stock synthesis that keeps the RTL's unknown register states
# ============================================================================
# The stock optimisations resolve don't-care bits. They replace a register
# without reset that only ever loads a constant by that constant, and merge
# registers without reset that load the same bits. Until its first load such
# a register holds X in the RTL, so the netlist no longer matches the RTL
# register for register. Here every optimisation keeps don't-care bits.
#
# 'yosys -import' skips a command that exists already, so the procedures
# below stand in for the stock synth and opt commands.

# ----------------------------------------------------------------------------
# Optimisation
# ----------------------------------------------------------------------------
proc opt { args } {
  yosys opt -keepdc {*}$args
}

# ----------------------------------------------------------------------------
# Synthesis steps
# ----------------------------------------------------------------------------
# Yosys synth steps, keeping don't-cares
proc synth { args } {
  set top {}
  set from begin
  set to end
  set flatten 0
  set abc 1
  set hier {}
  set extra {}
  while { [llength $args] } {
    set args [lassign $args option]
    switch -- $option {
      -top { set args [lassign $args name]; set top [list -top $name] }
      -auto-top { set top {-auto-top} }
      -flatten { set flatten 1 }
      -noabc { set abc 0 }
      -hieropt { set hier {-hier} }
      -extra-map { set args [lassign $args map]; lappend extra -map $map }
      -run {
        set args [lassign $args range]
        lassign [split $range :] from to
        if { $from eq "" } { set from begin }
        if { $to eq "" } { set to end }
      }
      default { error "synth.tcl: synth option $option is not handled" }
    }
  }
  set labels {begin coarse fine check end}
  set first [lsearch -exact $labels $from]
  set last [lsearch -exact $labels $to]
  if { $first < 0 || $last < 0 } {
    error "synth.tcl: synth -run $from:$to names an unknown label"
  }
  foreach label [lrange $labels $first [expr { $last - 1 }]] {
    switch -- $label {
      begin {
        if { $top eq {} && $flatten } { set top {-auto-top} }
        yosys hierarchy -check {*}$top
      }
      coarse {
        yosys proc
        yosys check
        if { $flatten } { yosys flatten }
        yosys opt_expr -keepdc
        yosys opt_clean
        yosys check
        yosys opt -nodffe -nosdff -keepdc
        yosys fsm
        yosys opt -keepdc {*}$hier
        yosys wreduce -keepdc
        yosys peepopt
        yosys opt_clean
        yosys alumacc
        yosys share
        yosys opt -keepdc {*}$hier
        yosys memory -nomap
        yosys opt_clean
      }
      fine {
        yosys opt -fast -full -keepdc {*}$hier
        yosys memory_map
        yosys opt -full -keepdc
        if { [llength $extra] } {
          yosys techmap -map +/techmap.v {*}$extra
        } else {
          yosys techmap
        }
        yosys opt -fast -keepdc {*}$hier
        if { $abc } {
          yosys abc
          yosys opt -fast -keepdc
        }
      }
      check {
        yosys hierarchy -check
        yosys stat
        yosys check
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Stock script
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/synth.tcl
