# Layout tool hooks

# Clock tree options
# laypnr spends skew on data paths unless -max_skew bounds the tree, and copies the macro branch's root buffer
# unless told not to.
proc tool_cts_options {max_skew} {
    list -max_skew $max_skew -no_gate_clones
}

# Extraction rules
# Wire estimates follow the extraction rules once they are named.
proc tool_extraction_rules {rules} {
    set_extraction_rules_file $rules
}
