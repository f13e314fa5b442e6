# rast_top: new cells join the fences of their neighbours before legalizing

source [file join [file dirname [info script]] units.tcl]

lassign [top_units::join_groups] joined left
puts "fence_join: $joined cells joined a fence, $left stay free"
