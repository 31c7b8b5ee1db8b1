# FINAL DATABASES
# The stage whose database each level hands over and signs off, and the
# folder of each partition's views of it. The top takes a patch on its final
# stage's database (flow/patch_settings.mk).
FINAL_STAGE_plane_monitor := 9_final
FINAL_STAGE_remap_engine := 9_final
FINAL_STAGE_frr_top := 10_patch
FINAL_VIEWS_plane_monitor := views
FINAL_VIEWS_remap_engine := views
