read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
