# LEF, DEF and netlist readers shared by check_vt and check_util

proc words_of {line} {
  return [regexp -all -inline {\S+} $line]
}

proc fail {message} {
  puts stderr "FAIL: $message"
  exit 1
}

# Class and size of every macro, and the size of every site
proc read_lefs {files} {
  set views [dict create macros {} sites {}]
  foreach file $files {
    if {![file readable $file]} {
      fail "cannot read LEF $file"
    }
    set channel [open $file]
    set section top
    set name ""
    set pin ""
    while {[gets $channel line] >= 0} {
      set words [words_of $line]
      set key [lindex $words 0]
      switch -- $section {
        top {
          switch -- $key {
            PROPERTYDEFINITIONS { set section properties }
            SITE {
              set section site
              set name [lindex $words 1]
            }
            MACRO {
              set section macro
              set name [lindex $words 1]
              dict set views macros $name [dict create class "" width 0 height 0]
            }
          }
        }
        properties {
          if {$key eq "END" && [lindex $words 1] eq "PROPERTYDEFINITIONS"} {
            set section top
          }
        }
        site {
          if {$key eq "SIZE"} {
            dict set views sites $name [list [lindex $words 1] [lindex $words 3]]
          } elseif {$key eq "END"} {
            set section top
          }
        }
        macro {
          switch -- $key {
            CLASS {
              set class [string trimright [join [lrange $words 1 end]] " ;"]
              dict set views macros $name class $class
            }
            SIZE {
              dict set views macros $name width [lindex $words 1]
              dict set views macros $name height [lindex $words 3]
            }
            PIN {
              set section pin
              set pin [lindex $words 1]
            }
            OBS { set section obstruction }
            END {
              if {[lindex $words 1] eq $name} {
                set section top
              }
            }
          }
        }
        pin {
          if {$key eq "END" && [lindex $words 1] eq $pin} {
            set section macro
          }
        }
        obstruction {
          if {$key eq "END" && [llength $words] == 1} {
            set section macro
          }
        }
      }
    }
    close $channel
  }
  if {[dict size [dict get $views macros]] == 0} {
    fail "no MACRO in the LEF files: $files"
  }
  return $views
}

# Units, rows and components of a DEF, up to the end of its components
proc read_def {file} {
  if {![file readable $file]} {
    fail "cannot read DEF $file"
  }
  set layout [dict create units 0 rows {} components {} declared -1]
  set channel [open $file]
  set statement {}
  set in_components 0
  set ended 0
  while {[gets $channel line] >= 0} {
    set words [words_of $line]
    if {[lindex $words 0] eq "END"} {
      if {[lindex $words 1] eq "COMPONENTS"} {
        set ended 1
        break
      }
      continue
    }
    lappend statement {*}$words
    if {[lindex $statement end] ne ";"} {
      continue
    }
    switch -- [lindex $statement 0] {
      UNITS {
        dict set layout units [lindex $statement 3]
      }
      ROW {
        lassign [lrange $statement 2 5] site x y orient
        set count_x 1
        set count_y 1
        set step_x 0
        set step_y 0
        set do [lsearch -exact $statement DO]
        if {$do >= 0} {
          set count_x [lindex $statement [expr {$do + 1}]]
          set count_y [lindex $statement [expr {$do + 3}]]
        }
        set step [lsearch -exact $statement STEP]
        if {$step >= 0} {
          set step_x [lindex $statement [expr {$step + 1}]]
          set step_y [lindex $statement [expr {$step + 2}]]
        }
        dict lappend layout rows [list $site $x $y $count_x $count_y $step_x $step_y]
      }
      COMPONENTS {
        set in_components 1
        dict set layout declared [lindex $statement 1]
      }
      - {
        if {$in_components} {
          set status UNPLACED
          foreach word $statement {
            if {$word in {PLACED FIXED COVER UNPLACED}} {
              set status $word
            }
          }
          dict lappend layout components [list [lindex $statement 1] [lindex $statement 2] $status]
        }
      }
    }
    set statement {}
  }
  close $channel
  if {!$ended} {
    fail "$file has no complete COMPONENTS section"
  }
  if {[dict get $layout units] <= 0} {
    fail "$file has no UNITS DISTANCE MICRONS"
  }
  if {[llength [dict get $layout components]] != [dict get $layout declared]} {
    fail "$file declares [dict get $layout declared] components but lists\
      [llength [dict get $layout components]]"
  }
  return $layout
}

# Instances of a flat netlist, as {name master UNPLACED}
proc read_netlist {file} {
  if {![file readable $file]} {
    fail "cannot read netlist $file"
  }
  set keywords {endmodule input output inout wire reg assign supply0 supply1 tri}
  set channel [open $file]
  set modules 0
  set instances {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
      incr modules
      continue
    }
    if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]} {
      continue
    }
    if {$master ni $keywords} {
      lappend instances [list $name $master UNPLACED]
    }
  }
  close $channel
  if {$modules != 1} {
    fail "$file holds $modules modules, and only a flat netlist can be read"
  }
  if {[llength $instances] == 0} {
    fail "$file holds no instances"
  }
  return $instances
}

# Kind of a master by its LEF class
# ASAP7 gives its decap cells the class of the fill cells, CORE SPACER.
proc cell_kind {views master} {
  if {![dict exists $views macros $master]} {
    fail "master $master is in no LEF file given"
  }
  set class [dict get $views macros $master class]
  switch -glob -- $class {
    BLOCK* { return macro }
    "CORE SPACER" { return fill }
    "CORE WELLTAP" -
    ENDCAP* { return tap }
    CORE* { return cell }
    default { fail "master $master has LEF class '$class'" }
  }
}
