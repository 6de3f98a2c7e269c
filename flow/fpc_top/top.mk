# The top is synthesized and laid out against the partition's views.
fpc_top-synth: fpc_port-views
