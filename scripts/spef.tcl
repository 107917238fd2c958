#==============================================================
# spef.tcl  Sign-off parasitics on the final database
#==============================================================
# Sign-off's extraction writes names with the divider '|' and plain
# slashes, while the clock tree builder escapes the slashes in the names
# of nets and buffers under a kept module (clknet_0_u_core\/bist_clk).
# Read as they stand, those nets find no partner and are timed with pin
# loads alone.

# Slashes made plain in the open database, as extraction writes them
proc spef_plain_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  return $renamed
}

# The hierarchy divider that a SPEF declares
proc spef_divider {spef} {
  if {[catch {exec grep -m1 {^\*DIVIDER} $spef} divider]} {
    error "$spef has no *DIVIDER line"
  }
  return [lindex $divider 1]
}

# Reads a SPEF with its own divider and returns the annotation report
proc spef_read {spef} {
  sta::set_path_divider [spef_divider $spef]
  read_spef $spef
  sta::set_path_divider /

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "parasitic annotation of $spef not reported"
  }
  return $annotation
}

# Drivers without parasitics may only be ports, pads, which meet their
# bond pads by overlap, and outputs that drive nothing. Returns the
# number of the others, each printed.
proc spef_missing {annotation} {
  set block [ord::get_db_block]
  set missing 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[$block findBTerm $name] ne "NULL"} {
      continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL"} {
      puts "no parasitics: $name"
      incr missing
      continue
    }
    set net [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isPad] || $net eq "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    puts "no parasitics: $name"
    incr missing
  }
  return $missing
}
