net403 held, opened with the change's nets: the first route left it at corner spacing on M3 from status_scan_core_reset_n at (99.72, 6.99), and its second pass stopped in global routing (ORD-2008)
u_seq/net6601 held, opened with the change's nets: the first route left it at corner spacing on M2 from net8986 at (102.60, 55.22), and its second pass stopped in global routing (ORD-2008)
