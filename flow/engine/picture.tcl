# Top picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw tiles, cells and pins without the supply straps
set script {}
foreach control {Nets/Power Nets/Ground} {
  append script "gui::set_display_controls {$control} visible false; "
}
append script "save_image -resolution 0.1 $::env(PICTURE_PNG)"
gui::show $script false
