/u_sram_m2\.u_macro\.ce_in/s/{\(.*\) .*}/{\1}/
