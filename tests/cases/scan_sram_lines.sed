# deliberate test bug: two SRAM lines of the scan log dropped, one garbled and one repeated
/^SRAM CLOCK .*\.u_way3\.u_sram_m[23]\./d
/^SRAM CLOCK .*\.u_way1\.u_sram_p2\./s/ of / from /
/^SRAM CLOCK .*\.u_way0\.u_sram_p0\./p
