# OPEN A DATABASE
# Each database gets its own dbDatabase, so one session can read every level. A truncated file can crash
# read_db, which the caller (layout_check.sh) sees as a failed run.
proc open_database {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "$path is missing or cannot be read"
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    error "$path is not an OpenDB database ($message)"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

# INSTANCE KINDS
# Only CORE masters with a signal pin count as standard cells, as in the sign-off placement figures.
# ASAP7 decaps and fillers are both CORE SPACER, so the name tells them apart.
proc instance_kind {master} {
  set type [$master getType]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {[string match DECAP* $name]} {
    return decap
  }
  if {$type eq "CORE_SPACER" || [string match FILL* $name]} {
    return fill
  }
  if {![string match CORE* $type]} {
    return other
  }
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      return cell
    }
  }
  return other
}

proc square_microns {block area} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / double($dbu) / $dbu}]
}

proc box_area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

# A database with signal wires has been routed.
proc is_routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc database_list {} {
  if {![info exists ::env(CHECK_DATABASES)] || [llength $::env(CHECK_DATABASES)] == 0} {
    puts "FAIL no database given"
    exit 2
  }
  return $::env(CHECK_DATABASES)
}
