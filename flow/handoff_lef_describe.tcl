proc microns {box dbu} {
  return [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / double($dbu)}]}]]
}

# Every abstract defines the macro dfe, so each is read into a database of its own. The
# overlap rectangles are the L and count as outline, not as obstructions.
proc describe {file} {
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::tech_lef
  odb::read_lef $db $file
  set master NULL
  foreach lib [$db getLibs] {
    set found [$lib findMaster dfe]
    if {$found ne "NULL"} { set master $found }
  }
  if {$master eq "NULL"} {
    error "no macro dfe in $file"
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set outline [list [format "%s %.3f x %.3f um" [$master getType] [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}]]]
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [expr {[$box getTechLayer] ne "NULL" ? [[$box getTechLayer] getName] : "via [[$box getTechVia] getName]"}]
    if {$layer eq "OVERLAP"} {
      lappend outline "OVERLAP [microns $box $dbu]"
    } else {
      lappend obstructions "$layer [microns $box $dbu]"
    }
  }
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes "[[$box getTechLayer] getName] [microns $box $dbu]"
      }
    }
    dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
  }
  return [dict create outline [lsort $outline] obstructions [lsort $obstructions] pins $pins]
}

# digest lines, pins in the abstract's order
proc digest_lines {description} {
  set lines {}
  foreach entry [dict get $description outline] {
    lappend lines "outline $entry"
  }
  dict for {name pin} [dict get $description pins] {
    lassign $pin direction use shapes
    lappend lines "pin $name $direction $use"
    foreach shape $shapes {
      lappend lines "shape $name $shape"
    }
  }
  foreach entry [dict get $description obstructions] {
    lappend lines "obstruction $entry"
  }
  return $lines
}

# A digest is read back into the form that describe returns. Any line that is not a
# comment and does not parse stops the read, so a damaged reference can never pass.
proc read_digest {file} {
  set input [open $file]
  set text [read $input]
  close $input
  set box {( -?[0-9]+\.[0-9]{3}){4}}
  set size {[0-9]+\.[0-9]{3} x [0-9]+\.[0-9]{3} um}
  set outline {}
  set obstructions {}
  set pins [dict create]
  set classes 0
  set number 0
  foreach line [split [string trimright $text "\n"] "\n"] {
    incr number
    if {[string match "#*" $line]} continue
    if {[regexp "^outline (\[A-Z_\]+ $size)\$" $line -> entry]} {
      lappend outline $entry
      incr classes
    } elseif {[regexp "^outline (OVERLAP$box)\$" $line -> entry]} {
      lappend outline $entry
    } elseif {[regexp "^obstruction ((via )?\\S+$box)\$" $line -> entry]} {
      lappend obstructions $entry
    } elseif {[regexp {^pin (\S+) (\S+) (\S+)$} $line -> name direction use]} {
      if {[dict exists $pins $name]} {
        error "$file line $number: pin $name given twice"
      }
      dict set pins $name [list $direction $use {}]
    } elseif {[regexp "^shape (\\S+) (\\S+$box)\$" $line -> name shape]} {
      if {![dict exists $pins $name]} {
        error "$file line $number: shape of $name ahead of its pin"
      }
      lassign [dict get $pins $name] direction use shapes
      lappend shapes $shape
      dict set pins $name [list $direction $use [lsort $shapes]]
    } else {
      error "$file line $number: cannot parse '$line'"
    }
  }
  if {$classes != 1 || [dict size $pins] == 0} {
    error "$file: $classes outline sizes and [dict size $pins] pins, expected one size and some pins"
  }
  return [dict create outline [lsort $outline] obstructions [lsort $obstructions] pins $pins]
}
