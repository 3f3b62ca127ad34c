# Detailed route of an ECO stage, and its answer to DRT-1231
#
# An ECO's detailed route can stop with DRT-1231 (a pin without an access point) on a net that the
# ECO did not touch. Routing again from the stopped route's wires, with that net's wires removed,
# converged badly: the slice's second ECO ended at 721 markers after ten iterations, and the top's
# shift and func ECOs of run 22 at 241 and 314. A stage that stops with DRT-1231 therefore writes the
# stopped nets' names to REPORTS/NAME_access.new and fails. Its make recipe (openroad_eco_stage)
# appends them to REPORTS/NAME_access.txt and runs the stage again from its input, and the stage then
# removes those nets' wires together with the ones that it changes, before its incremental global
# route, so that they are routed from the start. The recipe clears NAME_access.txt before the first
# run, so a stage's result depends only on its inputs.

# Nets that earlier runs of this stage on the same input stopped on
proc eco_access_nets {block eco_name} {
  global run_dir
  set file $run_dir/reports/${eco_name}_access.txt
  set nets {}
  if {![file exists $file]} {
    return $nets
  }
  set in [open $file]
  foreach name [split [read $in] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $in
      error "$name, on which an earlier run of $eco_name stopped with DRT-1231, is not in the database"
    }
    dict set nets $name $net
  }
  close $in
  puts "$eco_name: [dict size $nets] nets on which earlier runs stopped with DRT-1231 are routed from the start: [join [dict keys $nets] {, }]"
  return $nets
}

# The detailed route, with the route's log in REPORTS/NAME_route.log. A stop with DRT-1231 writes the
# stopped nets to REPORTS/NAME_access.new and ends the stage with an error; any other error is passed on.
proc eco_detailed_route {block eco_name args} {
  global run_dir
  set route_log $run_dir/reports/${eco_name}_route.log
  file delete $run_dir/reports/${eco_name}_access.new
  if {![catch {tee -file $route_log [concat detailed_route $args]} message]} {
    return
  }
  set log [open $route_log]
  set stops [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$message ne "DRT-1231" || ![llength $stops]} {
    error $message
  }
  set names [lsort -unique [lmap {-> pin_name} $stops {[[$block findITerm $pin_name] getNet] getName}]]
  set out [open $run_dir/reports/${eco_name}_access.new w]
  puts $out [join $names "\n"]
  close $out
  error "$eco_name: DRT-1231 on [join $names {, }]; the stage runs again from its input with these nets routed from the start"
}

# Extracted parasitics with some nets' estimates in their place
# A second read_spef replaces the first, so the extraction (EXTRACTED) and the estimates (ESTIMATED, as
# estimate_parasitics writes them) go into one file (TO) in the extraction's units. ONLY names the
# nets to take from the estimate, every net in it when empty. Returns the nets taken.
proc merge_spef {extracted estimated to {only {}}} {
  set wanted [dict create]
  foreach name $only {
    dict set wanted $name 1
  }
  set in [open $estimated]
  set lines {}
  set nets {}
  set units {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(C|R)_UNIT (.*)$} $line -> kind unit]} {
      dict set units $kind $unit
    } elseif {[regexp {^\*D_NET (\S+)} $line -> name]} {
      set keep [expr {![dict size $wanted] || [dict exists $wanted [string map {\\ {}} $name]]}]
      if {$keep} {
        dict set nets $name 1
      }
    }
    if {[dict size $nets] && $keep} {
      lappend lines $line
    }
  }
  close $in
  if {$units ne {C {1 FF} R {1 KOHM}}} {
    error "unexpected units in $estimated: $units"
  }

  set in [open $extracted]
  set out [open $to w]
  set map {}
  set dropped {}
  set drop 0
  while {[gets $in line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      set name [string map {\\ {}} $name]
      dict set map $name $index
      if {[dict exists $nets $name]} {
        dict set dropped $index 1
      }
    } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
      set drop [dict exists $dropped $index]
    }
    if {!$drop} {
      puts $out $line
    } elseif {[string match {\*END*} $line]} {
      set drop 0
    }
  }
  close $in

  # The estimate names objects in full, and the extraction by its name map.
  set part {}
  foreach line $lines {
    set words [lmap word [split $line " "] {
      if {[regexp {^(.*):([^:]*)$} $word -> object suffix] && [dict exists $map $object]} {
        string cat [dict get $map $object] : $suffix
      } elseif {[dict exists $map $word]} {
        dict get $map $word
      } else {
        set word
      }
    }]
    if {[regexp {^\*(D_NET|CONN|CAP|RES|END)} $line -> part]} {
      if {$part eq "D_NET"} {
        lset words 2 [expr {[lindex $words 2] * 1e-3}]
      }
    } elseif {$part eq "CAP"} {
      lset words end [expr {[lindex $words end] * 1e-3}]
    } elseif {$part eq "RES"} {
      lset words end [expr {[lindex $words end] * 1e3}]
    }
    puts $out [join $words " "]
  }
  close $out
  return [dict keys $nets]
}
