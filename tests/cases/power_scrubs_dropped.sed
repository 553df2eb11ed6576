/^ACCESS emt_tb\.dut\.u_way0\.u_access_count u_sram_m1 /s/ scrubs [0-9]* / scrubs 0 /
