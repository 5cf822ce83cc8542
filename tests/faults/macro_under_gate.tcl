# Fault: one SRAM macro's clock pin moved back under its pair's gate
# Arguments by environment: ODB, KEY (the macro, as peak,BANK,HALF or
# seabed,BANK), OUT (the damaged database) and RECORD (the macro's name).
# A_CLK joins the leaf net that clocks the read register of the macro's
# first connected output, as in release 2.0's tree.

source [file join [file dirname [file normalize [info script]]] .. .. flow geometry.tcl]
read_db $::env(ODB)

set macro [dict get [find_macros] $::env(KEY)]
set name [string map {\\ ""} [$macro getName]]

# Leaf net of a read register
set leaf "NULL"
foreach iterm [$macro getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach load [[$iterm getNet] getITerms] {
    set inst [$load getInst]
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
      set leaf [[$inst findITerm CLK] getNet]
      set register [string map {\\ ""} [$inst getName]]
      break
    }
  }
  if {$leaf ne "NULL"} {
    break
  }
}
if {$leaf eq "NULL"} {
  error "no read register at the outputs of $name"
}

set pin [$macro findITerm A_CLK]
set old [$pin getNet]
$pin disconnect
$pin connect $leaf
write_db $::env(OUT)

set record [open $::env(RECORD) w]
puts $record $name
close $record
puts "fault: $name A_CLK moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$leaf getName], the clock of $register"
