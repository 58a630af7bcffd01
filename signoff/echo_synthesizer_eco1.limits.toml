# Echo synthesizer, functional change 1: the specification's limits, unchanged.
include = "signoff/echo_synthesizer.limits.toml"
