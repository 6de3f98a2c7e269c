# NOISE CURE OFF
# The router's repair buffers nets that switching neighbours could disturb, which no limit
# asks for; at the top of r06 that was 18,262 buffers on 14,204 nets.
set_signoff_parts -noise_cures 0
