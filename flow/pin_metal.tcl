# ============================================================================
# pin_metal.tcl : a pin's own wire into its port in an abstract LEF
# ============================================================================

# write_abstract_lef writes a pin's port as the pin shape alone and the
# wire that leaves it inside the block as an obstruction on the same
# layer, overlapping the pin. At the top, the router's wire that ends on
# the pin then has its end-of-line keep-out on that obstruction: every
# pass left 10 M5 end-of-line violations at the south partitions' ingest
# pins, where the partition's wire ran 24 nm short of the pin's far end
# (runs/top_route.rst). Such a wire is the pin's own net, so it belongs in
# the port. merge_pin_metal moves each obstruction rectangle that lies on
# a pin's layer, has the pin's width across the layer's direction and
# overlaps the pin, from OBS into that pin's port, for signal pins only.
# Rectangles of any other shape stay obstructions. It returns the number of rectangles moved and
# fails on a line it cannot read.
proc merge_pin_metal {path} {
    set in [open $path r]
    set lines [split [read $in] "\n"]
    close $in

    # Pass 1: pin rectangles by layer, and where each port's rectangle of
    # that layer stands in the file
    set pins {}
    set pin ""
    set layer ""
    set section ""
    set index 0
    foreach line $lines {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set pin $name
            set section pin
            set use ""
        } elseif {$section eq "pin" && [regexp {^\s+USE (\S+) ;$} $line -> use]} {
        } elseif {$section eq "pin" && [regexp {^  END (\S+)$} $line -> name]} {
            if {$name ne $pin} {
                error "merge_pin_metal: PIN $pin ends as $name"
            }
            set section ""
        } elseif {[regexp {^  OBS$} $line]} {
            set section obs
        } elseif {$section eq "pin" && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
        } elseif {$section eq "pin" && $use eq "SIGNAL" &&
                  [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
            # signal pins only, indexed by the layer and the span across it, either way
            dict lappend pins "$layer x $x0 $x1" [list $y0 $y1 $index]
            dict lappend pins "$layer y $y0 $y1" [list $x0 $x1 $index]
        }
        incr index
    }

    # Pass 2: obstruction rectangles that continue a pin
    set moved [dict create]
    set dropped [dict create]
    set section ""
    set index 0
    foreach line $lines {
        if {[regexp {^  OBS$} $line]} {
            set section obs
        } elseif {$section eq "obs" && [regexp {^  END$} $line]} {
            set section ""
        } elseif {$section eq "obs" && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
        } elseif {$section eq "obs" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
            foreach {key low high} [list "$layer x $x0 $x1" $y0 $y1 "$layer y $y0 $y1" $x0 $x1] {
                if {![dict exists $pins $key]} continue
                foreach entry [dict get $pins $key] {
                    lassign $entry pin_low pin_high at
                    if {$low <= $pin_high && $high >= $pin_low} {
                        dict lappend moved $at "        RECT  $x0 $y0 $x1 $y1 ;"
                        dict set dropped $index 1
                        break
                    }
                }
                if {[dict exists $dropped $index]} break
            }
        } elseif {$section eq "obs" && [string trim $line] ne ""} {
            error "merge_pin_metal: unread line in OBS: $line"
        }
        incr index
    }

    set out [open $path w]
    set index 0
    foreach line $lines {
        if {![dict exists $dropped $index]} {
            puts -nonewline $out $line
            if {$index < [llength $lines] - 1} {
                puts -nonewline $out "\n"
            }
        }
        if {[dict exists $moved $index]} {
            foreach rect [dict get $moved $index] {
                puts $out $rect
            }
        }
        incr index
    }
    close $out
    return [dict size $dropped]
}
