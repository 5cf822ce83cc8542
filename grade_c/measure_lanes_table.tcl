# Table of the lone lanes' records, per lane and for eight lanes
# Arguments: the lanes folder, then the two versions (release 2.2's first).

lassign $argv folder before after

proc read_file {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

# A group's total, the last column of its row
proc row_total {text label} {
  foreach line [split $text \n] {
    if {[string match "$label *" $line]} {
      set value [lindex $line end]
      if {![string is double -strict $value]} {
        error "unparsed row: $line"
      }
      return $value
    }
  }
  error "no row '$label'"
}

# A pin share of the first group row above it
proc pin_share {text label words} {
  set inside 0
  foreach line [split $text \n] {
    if {[string match "$label *" $line]} {
      set inside 1
    } elseif {$inside && [string match "  of which $words *" $line]} {
      return [lindex $line end]
    } elseif {$inside && ![string match "  of which*" $line]} {
      return 0.0
    }
  }
  return 0.0
}

proc figure {text pattern} {
  if {![regexp $pattern $text -> value]} {
    error "no figure '$pattern'"
  }
  return $value
}

# Synthesis and setup
puts "Lane alone, synthesized with the grade's script and options at 5.88 ns\n"
puts [format "%-46s %12s %12s" "" "release 2.2" "revision C"]
set summaries {}
foreach version [list $before $after] {
  lappend summaries [read_file $folder/$version/synth/summary.txt] [read_file $folder/$version/slow_0.txt]
}
foreach {label pattern} {
  "cells" {(?n)^cells (\d+)}
  "flops" {(?n)^flops (\d+)}
  "clock gates" {(?n)^clock_gates (\d+)}
  "area (um2)" {(?n)^area_um2 (\d+)}
  "setup slack, synthesis estimate (ns)" {(?n)^estimated_slack_ns (-?[0-9.]+)}
  "setup slack, slow, no wires, every path (ns)" {every path\s+(-?[0-9.]+) ns}
  "setup slack, slow, no wires, reg to reg (ns)" {register to register\s+(-?[0-9.]+) ns}
} {
  set values {}
  foreach {summary slow} $summaries {
    lappend values [figure "$summary\n$slow" $pattern]
  }
  puts [format "%-46s %12s %12s" $label {*}$values]
}

# Power
foreach scan {0 1} title {
  "Power of one lane, typical corner, flops as synthesized (mW)"
  "Power of one lane, typical corner, flops swapped for their scan twins, chain in name order (mW)"
} {
  set records [list [read_file $folder/$before/typ_$scan.txt] [read_file $folder/$after/typ_$scan.txt]]
  puts "\n$title"
  puts [regsub -all {\n} [figure [lindex $records 0] {(annotation [^\n]+)}] {}]
  puts [regsub -all {\n} [figure [lindex $records 1] {(annotation [^\n]+)}] {}]
  puts [format "\n%-38s %11s %11s %11s %11s" group "release 2.2" "revision C" difference "x 8 lanes"]
  set rows {
    "window and line registers" {"window and line registers"}
    "  clock pins (internal)" {CLK "window and line registers"}
    "  data pins (internal)" {D "window and line registers"}
    "  scan data pins (internal)" {SCD "window and line registers"}
    "line index registers" {"line index registers"}
    "other registers" {"other registers"}
    "clock gates" {"lane gate" "entry gates" "inferred gates"}
    "logic" {"logic"}
    "lane total" {"lane total"}
    "clock tree estimate, net of gate outputs" {"clock tree below the gates, est." "clock pins on clk, est." "less the gates' output switching"}
    "lane total with the tree" {"lane total with the tree"}
  }
  foreach {label parts} $rows {
    set values {}
    foreach record $records {
      set value 0.0
      if {[lindex $parts 0] in {CLK D SCD}} {
        set words [dict get {CLK "clock pins" D "data pins" SCD "scan data pins"} [lindex $parts 0]]
        set value [pin_share $record [lindex $parts 1] $words]
      } else {
        foreach part $parts {
          set value [expr {$value + [row_total $record $part]}]
        }
      }
      lappend values $value
    }
    lassign $values first second
    set difference [expr {$second - $first}]
    puts [format "%-38s %11.4f %11.4f %11.4f %11.3f" $label $first $second $difference [expr {8 * $difference}]]
  }
  set bounds {}
  foreach record $records {
    lappend bounds [figure $record {upper tree's mean of [0-9.]+ fJ: ([0-9.]+) mW}]
    lappend bounds [figure $record {clock pins on clk, est\.\s+([0-9.]+)}]
  }
  lassign $bounds bound_first share_first bound_second share_second
  set extra [expr {($bound_second - $share_second) - ($bound_first - $share_first)}]
  puts [format "%-38s %11s %11s %11.4f %11.3f" "gate clock pins on clk at the upper tree's mean" "" "" $extra [expr {8 * $extra}]]
}
