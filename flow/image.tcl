# Layout picture of a stage's database

set level $::env(LEVEL)
set run_dir $::env(RUN_DIR)
set stage $::env(IMAGE_STAGE)
read_db $run_dir/$stage.odb

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 900 $run_dir/$stage.png
