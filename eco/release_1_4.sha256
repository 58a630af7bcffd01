e2ece617be68bca3d5de4ee5284dd6e316699c99a4267ef9dd78bed479484c15  6_finish.def
9f0c16f97e97968b5c2fd60e32d257990bdf31fc14418d8706967476d87199e4  6_final.v
