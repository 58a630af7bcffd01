# Echo synthesizer, 98.304 MHz speed grade with the metal-only fix of the seed reload: the specification's limits, unchanged.
include = "signoff/echo_synthesizer_fast.limits.toml"
