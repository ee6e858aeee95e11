set kit $env(PLATFORM_DIR)
set out $env(FLOW_PLATFORM)
set removed $env(REMOVED_LAYERS)
file mkdir $out

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc names_removed_layer {text removed} {
  foreach layer $removed {
    if {[regexp "(^|\\s)LAYER\\s+$layer\\s*;" $text]} {
      return 1
    }
  }
  return 0
}

# technology lef
# Layer, via and viarule blocks are dropped whole when they define or use a
# removed layer. Everything else is passed through unchanged.
set kept {}
set block {}
set block_name {}
set dropped {}
foreach line [split [read_text $kit/lef/asap7_tech_1x_201209.lef] \n] {
  if {$block_name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
    set block_name $name
    set block_kind $kind
    set block [list $line]
    continue
  }
  if {$block_name ne ""} {
    lappend block $line
    if {[regexp "^END\\s+$block_name\\s*\$" $line]} {
      set text [join $block \n]
      if {($block_kind eq "LAYER" && $block_name in $removed) || [names_removed_layer $text $removed]} {
        lappend dropped "$block_kind $block_name"
      } else {
        lappend kept $text
      }
      set block_name {}
    }
    continue
  }
  lappend kept $line
}
write_text $out/tech.lef [join $kept \n]\n
puts "tech.lef: dropped [llength $dropped] blocks: [join $dropped {, }]"

# cell and macro lefs
foreach vt $env(VT_TAGS) {
  file copy -force $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef $out/cells_$vt.lef
}
foreach macro $env(MACRO_NAMES) {
  file copy -force $kit/lef/$macro.lef $out/$macro.lef
}

# rc and tracks
set rc {}
foreach line [split [read_text $kit/setRC.tcl] \n] {
  if {[regexp {set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind layer] && $layer in $removed} {
    continue
  }
  lappend rc $line
}
write_text $out/set_rc.tcl [join $rc \n]
set tracks {}
foreach line [split [read_text $kit/openRoad/make_tracks.tcl] \n] {
  if {[regexp {^make_tracks\s+(\S+)} $line -> layer] && $layer in $removed} {
    continue
  }
  lappend tracks $line
}
write_text $out/make_tracks.tcl [join $tracks \n]

# klayout technology
# The layer map and connectivity lose the removed layers, so a stray shape on
# them is read as an unknown layer rather than as metal.
set lyt [read_text $kit/KLayout/asap7.lyt]
regexp {layer_map\(('BOUNDARY[^)]*)\)} $lyt -> entries
set map {}
foreach entry [split $entries {;}] {
  set layer [lindex [split [string trim $entry '] " .:"] 0]
  if {$layer ni $removed} {
    lappend map $entry
  }
}
set lyt [string map [list $entries [join $map {;}]] $lyt]
set connections {}
foreach line [split $lyt \n] {
  if {[regexp {<connection>(\S+),(\S+),(\S+)</connection>} $line -> lower via upper]
      && ($via in $removed || $upper in $removed)} {
    continue
  }
  if {[regexp {<symbols>(\S+)=} $line -> layer] && $layer in $removed} {
    continue
  }
  lappend connections $line
}
set lyt [join $connections \n]
set lefs [list [file normalize $out/tech.lef]]
foreach vt $env(VT_TAGS) {
  lappend lefs [file normalize $out/cells_$vt.lef]
}
foreach macro $env(MACRO_NAMES) {
  lappend lefs [file normalize $out/$macro.lef]
}
regsub {<lef-files>[^<]*</lef-files>} $lyt "<lef-files>[join $lefs {</lef-files><lef-files>}]</lef-files>" lyt
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>[file normalize $out]</base-path>" lyt
write_text $out/asap7_7m.lyt $lyt
file copy -force $kit/KLayout/asap7.lyp $out/asap7.lyp
set layer_map {}
foreach entry $map {
  lassign [split [string trim $entry '] :] name number
  lappend layer_map "[string trim $name] [string trim $number]"
}
write_text $out/layers.map [join $layer_map \n]\n

# liberty
# Read in place by every stage once unpacked, since yosys and abc take plain
# text only.
file mkdir $out/lib
foreach vt $env(VT_TAGS) {
  foreach corner $env(LIB_CORNERS) {
    foreach path [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*] {
      if {[string match *_250407* $path]} {
        continue
      }
      regexp {asap7sc7p5t_([A-Z]+)_} [file tail $path] -> group
      set target $out/lib/${group}_${vt}_${corner}.lib
      if {[file extension $path] eq ".gz"} {
        exec gzip -dc $path > $target
      } else {
        file copy -force $path $target
      }
    }
  }
}
foreach macro $env(MACRO_NAMES) {
  file copy -force $kit/lib/NLDM/$macro.lib $out/lib/$macro.lib
}
