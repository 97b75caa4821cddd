# Write a placed or routed database as DEF for the layout picture
read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
