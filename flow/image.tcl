# Layout picture of a stage's database, with the supply nets hidden so that the cells show

set run_dir $::env(RUN_DIR)
set stage $::env(IMAGE_STAGE)
read_db $run_dir/$stage.odb

save_image -width 800 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $run_dir/$stage.png
