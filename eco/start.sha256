1666f14c6b01e73268016193467e09d8661c9b876a092d26c0bba62239b41712  6_finish.def
879f526960896f33f1758405fc35a851f2bed2ee83d47536e11512c02cc3e6fe  6_final.v
