# Wire estimates by the slow corner's extraction rules, with the router's own command.
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
