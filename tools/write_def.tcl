# openroad -exit tools/write_def.tcl, with DEF_DB (.odb) and DEF_FILE: the DEF that
# tools/layout_image.py draws
read_db $::env(DEF_DB)
write_def $::env(DEF_FILE)
