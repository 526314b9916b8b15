# LAYOUT PICTURE
# Reads a stage's DEF with its LEFs and saves a PNG of the whole die.
read_lef $::env(PICTURE_TECH_LEF)
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
