# Bad input for scripts/sim_scan_shift.py: the slice database with the SI pin of the middle flop of chain 1
# left open. Run from the repository root: openroad -no_init -exit tests/cases/scan_cut_chain.tcl
set source build/mcr_slice
set target build/dft/scan_cut_chain/mcr_slice
file mkdir $target
file copy -force $source/scan_chains.txt $target/scan_chains.txt

# chain 1 members
set members {}
set chain ""
set description [open $source/scan_chains.txt]
foreach line [split [read $description] \n] {
  if {[regexp {^chain (\d+) scan_(in|out)} $line -> number end]} {
    set chain [expr {$end eq "in" ? $number : ""}]
  } elseif {$chain eq "1" && [string trim $line] ne ""} {
    lappend members [string trim $line]
  }
}
close $description

# cut
read_db $source/4_place.odb
set name [lindex $members [expr {[llength $members] / 2}]]
set inst [[ord::get_db_block] findInst $name]
if {$inst eq "NULL"} {
  error "no instance $name"
}
[$inst findITerm SI] disconnect
puts "SI of $name (flop [expr {[llength $members] / 2 + 1}] of [llength $members] in chain 1) left open"
write_db $target/4_place.odb
