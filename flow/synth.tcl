yosys -import

set out $env(FLOW_DIR)
set lib_dir $env(FLOW_PLATFORM)/lib
set vt $env(SYNTH_VT)
set corner $env(SYNTH_CORNER)
file mkdir $out/reports

# cell libraries
# abc gets the combinational libraries only, with AO first: with the flops'
# library or with INVBUF first, its sizing commands crash on this kit.
set logic_libs {}
foreach group {AO OA SIMPLE INVBUF} {
  lappend logic_libs $lib_dir/${group}_${vt}_${corner}.lib
}
set cell_libs [concat $logic_libs [list $lib_dir/SEQ_${vt}_${corner}.lib]]
foreach lib $cell_libs {
  read_liberty -lib -ignore_miss_func $lib
}
foreach macro $env(MACRO_NAMES) {
  read_liberty -lib $lib_dir/$macro.lib
}

# design
foreach file $env(RTL_FILES) {
  read_verilog -defer -sv $file
}
hierarchy -check -top $env(DESIGN)

# Units keep their hierarchy through mapping, so that the cell count of each
# is reported and equal pipeline registers of the two lanes are never merged.
# The wrappers dissolve into their parents.
set units {}
foreach file $env(RTL_FILES) {
  set channel [open $file r]
  foreach {-> name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $channel]] {
    if {$name ni $env(WRAPPER_MODULES)} {
      lappend units $name
    }
  }
  close $channel
}
foreach name $units {
  setattr -mod -set keep_hierarchy 1 $name "\$paramod*$name*"
}
synth -top $env(DESIGN) -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
yosys rename -wire
opt -purge

# flops
# Every flop is DFFHQNx1, the only one whose scan twin (SDFHx1) has the same
# outputs. The scan swap after floorplanning relies on this.
set dont_use {}
foreach pattern $env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $lib_dir/SEQ_${vt}_${corner}.lib {*}$dont_use
opt

# logic
# The area script of the reference flow maps for delay (map -B), which met a
# faster clock on this kit than the speed script.
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $env(SYNTH_DRIVER)"
puts $channel "set_load $env(SYNTH_LOAD_FF)"
close $channel
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use -constr $constraints -D $env(SYNTH_PERIOD_PS) \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge
hilomap -hicell {*}$env(TIEHI_CELL) -locell {*}$env(TIELO_CELL)

# reports
set stat_libs {}
foreach lib $cell_libs {
  lappend stat_libs -liberty $lib
}
foreach macro $env(MACRO_NAMES) {
  lappend stat_libs -liberty $lib_dir/$macro.lib
}
set stat [tee -q -o $out/reports/1_synth_stat.rpt -s result.string stat {*}$stat_libs]
regsub {=== design hierarchy ===.*} $stat {} stat

# cells per unit
set marks [regexp -all -inline -indices {=== (\S+) ===} $stat]
set modules {}
foreach {whole name} $marks {
  lappend modules [string range $stat {*}$name]
}
set bodies {}
for {set i 0} {$i < [llength $modules]} {incr i} {
  set first [lindex $marks [expr {2 * $i}] 1]
  set last [expr {$i + 1 < [llength $modules] ? [lindex $marks [expr {2 * $i + 2}] 0] : "end"}]
  dict set bodies [lindex $modules $i] [string range $stat $first $last]
}
set lines [list [format "%-30s %8s %8s %11s" Unit Cells Flops "Area (um2)"]]
set macro_lines {}
foreach module $modules {
  set body [dict get $bodies $module]
  regexp {^(?:\$paramod(?:\$[0-9a-f]+)?\\)?([A-Za-z_]\w*)} $module -> unit
  regexp {\n\s+(\d+)\s+[-.\dE+]+\s+cells\n} $body -> cells
  set flops 0
  regexp "\\n\\s+(\\d+)\\s+\\S+\\s+$env(FLOP_CELL)\\n" $body -> flops
  set area 0
  regexp {Chip area for module [^\n]*: ([\d.]+)\n} $body -> area
  foreach macro $env(MACRO_NAMES) {
    if {[regexp "\\n\\s+(\\d+)\\s+(\\S+)\\s+$macro\\n" $body -> count macro_area]} {
      set cells [expr {$cells - $count}]
      set area [expr {$area - $macro_area}]
      lappend macro_lines [format "%-30s %8d %8s %11.1f" $macro $count - $macro_area]
    }
  }
  if {$unit eq $env(DESIGN)} {
    set unit "$unit (own logic)"
  }
  lappend lines [format "%-30s %8d %8d %11.1f" $unit $cells $flops $area]
}
lappend lines {*}$macro_lines
set channel [open $out/reports/1_synth_units.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
tee -o $out/reports/1_synth_check.rpt check -assert -mapped

# netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -q -o $out/reports/1_synth_area.rpt stat {*}$stat_libs
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
