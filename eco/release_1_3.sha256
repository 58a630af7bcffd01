fbc0d22d260ade7c97dd16fc6022b1e1c54132ed12966caf1e7ad6efeba4ec4b  6_finish.def
158104be64f97eece1a0d36ce6af2c6c6dc5fd50569a67fcc4f3a00444107b80  6_final.v
