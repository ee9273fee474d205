# Extraction for the reports of the layout steps, handed straight to the timer by the router's own option
extract_parasitics -ext_model_file $extraction_rules -for_timing
