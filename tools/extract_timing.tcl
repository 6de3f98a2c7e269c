# EXTRACTION INTO TIMING
# The layout tool hands its extraction to the timer at once with -for_timing, so no SPEF
# file is written and read back between them.
set ::fpc_extract_options {-for_timing}
