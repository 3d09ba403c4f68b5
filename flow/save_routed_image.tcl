# Routed layout picture from a DEF: LEF_FILES, DEF_FILE, IMAGE_FILE, IMAGE_WIDTH and HIDDEN_LAYERS set
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set options {}
foreach layer $::env(HIDDEN_LAYERS) {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Power" false}
lappend options -display_option {"Nets/Ground" false}
lappend options -display_option {"Instances/Physical/*" false}
lappend options -display_option {"Misc/Instances/Names" false}
lappend options -display_option {"Shape Types/Pins" false}
lappend options -display_option {"Misc/Scale bar" true}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
