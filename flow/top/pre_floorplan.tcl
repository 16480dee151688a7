# Keep the case-analysis anchor of the collar select through every buffer removal
set_dont_touch [get_cells u_bist_case_buf]
