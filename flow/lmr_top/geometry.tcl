# lmr_top floorplan geometry

# Sizes are in microns and snap to the rows (0.27) and sites (0.054).
namespace eval ::top {
  variable row 0.270
  variable site 0.054

  # Die edge to core edge
  variable core_margin 1.08

  # Rows under the partitions for the PHY port buffers, which sit between each port and the
  # partition pin above it: 717 buffers of 0.32 um per 134 um of edge fill about two rows, so
  # twelve rows leave them at a low density with room for the taps and the macro halo.
  variable south_strip 3.24

  # Rows between the partitions' north edges and the SRAMs, for the partitions' edge registers and
  # the wires that leave the partitions' north pins sideways
  variable mid_strip 6.48

  # Rows above the SRAMs for the clock root, its gates and the flit output buffers
  variable north_strip 3.24

  # Channel between neighbouring partitions (at most 12 um)
  variable channel 10.80

  # Die aspect ratio (width over height); the west region takes what the row of partitions
  # leaves of that width
  variable aspect 4.0

  # Gap between the pin edges of a history SRAM (mirrored) and its count SRAM, where both
  # engines and the SRAM hold buffers are placed
  variable engine_gap 27.00

  # Halo kept free of cells around every macro
  variable halo 1.08

  proc snap {value step} {
    return [expr {round($value / $step) * $step}]
  }

  proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
  }

  proc block {} {
    return [ord::get_db_block]
  }

  proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
  }

  proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
  }

  # Macro instances whose master is named master_pattern, sorted by name
  proc macros_of {master_pattern} {
    set found {}
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
        lappend found $inst
      }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  }

  # Module index of an instance: the digit after u_mod, u_count or u_hist in its name
  proc module_of {inst} {
    if {[regexp {u_(?:mod|count|hist)([0-3])} [$inst getName] -> k]} {
      return $k
    }
    error "no module index in [$inst getName]"
  }

  # Partition instances, west to east by module index
  proc partitions {} {
    set found {}
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && [regexp {(^|[./])u_mod[0-3]$} [$inst getName]]} {
        lappend found [list [module_of $inst] $inst]
      }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
  }

  # SRAM instance of a kind (count or hist) for module k
  proc sram {kind k} {
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp "u_${kind}${k}(\$|\[./\])" [$inst getName]]} {
        return $inst
      }
    }
    error "no SRAM u_${kind}${k}"
  }

  # Die and core in microns from the macros' masters
  proc die_plan {} {
    variable core_margin
    variable south_strip
    variable mid_strip
    variable north_strip
    variable channel
    variable aspect
    variable row
    variable site

    set mod [[lindex [partitions] 0] getMaster]
    set mod_w [microns [$mod getWidth]]
    set mod_h [microns [$mod getHeight]]
    set sram_h 0.0
    foreach inst [macros_of fakeram*] {
      set sram_h [expr {max($sram_h, [microns [[$inst getMaster] getHeight]])}]
    }

    set core_h [snap_up [expr {$south_strip + $mod_h + $mid_strip + $sram_h + $north_strip}] $row]
    set die_h [expr {$core_h + 2 * $core_margin}]
    set die_w [snap_up [expr {$aspect * $die_h}] $site]
    set row_w [expr {4 * $mod_w + 3 * $channel}]
    # Leave two steps of the macro grid (0.432 um) for the snapping of the partitions
    set west [snap [expr {$die_w - 2 * $core_margin - $row_w - 2 * 0.432}] $site]
    if {$west < 20.0} {
      error "the partitions leave only $west um for the west region"
    }
    return [dict create die_w $die_w die_h $die_h core_h $core_h \
              mod_w $mod_w mod_h $mod_h sram_h $sram_h west $west]
  }
}
