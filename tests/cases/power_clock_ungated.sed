# deliberate test bug: mirror 1's clock toggling at the core clock's rate, as if its gate were always open
s/^\(set "::so::activity(u_sram_m1\.u_macro\.clk)" \){[^}]*}/\1{2.12088e+09 0.500529}/
