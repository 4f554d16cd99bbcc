# Layout tool hooks

# Price estimated wires by the extraction rules
# With only the platform's layer values, estimates on global routes read the
# top's clock 36 ps late at FF against extraction, and hold repair padded every
# input port for it. The rules stay in force when setRC.tcl runs again.
proc estimate_by_extraction_rules {rules} {
    set_extraction_rules_file -flow $rules
}
