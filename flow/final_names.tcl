# Legal flat names for cells and nets that the repairs made
#
# The timing repair after detailed placement clones clock gates and names each
# clone and its output net after the original's hierarchical path with a raw '/'
# (clone_1_u_flow_table1/g_pending[3].u_gate/u_cell). Written to SPEF, such a name
# reads back as a path through an instance that does not exist, so the extracted
# wires of those nets are lost on reading (STA-1648 and STA-1650), in the hand-off
# views and in any session that reads the final SPEF. The final stage renames each
# cell and net of the top module whose name has a raw '/' in front of which no
# child module instance of the top stands: each such '/' becomes '_'. Names under
# a module instance, and '/' escaped with a backslash, stay as they are.

proc final_names_prefix {name} {
  # the part in front of the first '/' that no backslash escapes, or "" if none
  if {[regexp {^((?:[^\\/]|\\.)*)/} $name -> prefix]} { return $prefix }
  return ""
}

proc final_names_fixed {name} {
  return [regsub -all {((?:^|[^\\])(?:\\\\)*)/} $name {\1_}]
}

proc fix_final_names {block} {
  set top [$block getTopModule]
  set children {}
  foreach modinst [$block getModInsts] {
    if {[$modinst getParent] eq $top} { dict set children [$modinst getName] 1 }
  }
  set renamed 0
  foreach kind {Insts Nets} {
    foreach object [$block get$kind] {
      if {$kind eq "Insts" && [$object getModule] ne $top} continue
      set name [$object getName]
      set prefix [final_names_prefix $name]
      if {$prefix eq "" || [dict exists $children $prefix]} continue
      set fixed [final_names_fixed $name]
      if {![$object rename $fixed]} { error "final names: could not rename $name to $fixed" }
      puts "final names: $name -> $fixed"
      incr renamed
    }
  }
  puts "final names: $renamed cells and nets renamed"
  return $renamed
}
