# Echo synthesizer, layout change 2 (spare cells): the specification's limits, unchanged.
include = "signoff/echo_synthesizer.limits.toml"
