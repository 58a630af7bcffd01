# Echo synthesizer, layout change 4 (metal-only fix of the seed reload): the specification's limits, unchanged.
include = "signoff/echo_synthesizer.limits.toml"
