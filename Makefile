# Whetstone-SCRX

include flow/flow.mk
