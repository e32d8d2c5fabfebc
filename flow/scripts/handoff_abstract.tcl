read_db $::env(HANDOFF_SOURCE)/final.odb

# Every layer that the block uses is closed over the whole outline, pins included. The top routes
# nothing over the block, and the package layer feeds its M7 straps directly.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_VIEW)
