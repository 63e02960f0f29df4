# The router's placement and global-route estimates can follow its extraction rules, which brings its
# clock figures within a few ps of the extracted ones.
set_extraction_rules_file $platform/rcx_patterns.rules
