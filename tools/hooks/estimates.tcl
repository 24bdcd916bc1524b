# Parasitic estimates from the kit's extraction rules, so that the tree
# builder and the repairs see the wire delays that extraction will give
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
