# Floorplan picture

source [file join [file dirname [info script]] settings.tcl]

# Draw the units, macros and pins of the final DEF
set picture [file normalize [setting PICTURE $root/doc/layout.png]]
file mkdir [file dirname $picture]
puts [exec klayout -zz -rd def_file=$build_dir/final.def -rd lef=$cell_lef,$sram_lef \
  -rd out=$picture -rd image_width=1200 -r [file join $root flow picture.py] 2>@1]
