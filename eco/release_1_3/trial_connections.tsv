# Layout trial: one spare inverter of cluster 004 takes the net before the hresp output buffer, its
# output left open, to see what sign-off makes of a rewired spare before the fix is laid out.
spare_004_08_inv_1	inv_1	trial	14.95	901.68	A=net6452
