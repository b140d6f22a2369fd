# Parasitic estimates follow the kit's extraction rules rather than the
# per-layer values alone.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
