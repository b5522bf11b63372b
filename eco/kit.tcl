source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set stage $::env(ECO_STAGE)

# a DEF session needs the kit's abstracts, which the released database carries
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $sram_lef
