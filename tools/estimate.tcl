# laypnr: estimates forecast extraction by the kit's rules, the same rules that sign-off extracts with
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
