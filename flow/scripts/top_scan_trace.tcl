# ============================================================================
# top_scan_trace.tcl : next scan stage behind a net
# ============================================================================

# Follows a net through buffers, delay cells and inverters to the scan input it feeds: a
# scan flop's SI, a tile's scan_in pin or a scan_out port. Returns the kind
# (flop, tile or port), the object (instance, tile pin or port) and the
# number of inverters passed. A net that feeds no scan input, or more than
# one, stops the run.
proc scan_next {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverters
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst $inverters]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list tile $iterm $inverters]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inverters + ($kind eq "INV")}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverters]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 940 "Net [$net getName] feeds [llength $found] scan inputs, not one"
  }
  return [lindex $found 0]
}
