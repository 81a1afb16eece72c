# Usage: openroad -gui with DB and PNG in the environment (QT_QPA_PLATFORM=offscreen).
read_db $::env(DB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::fit
save_image -width 1200 $::env(PNG)
exit
