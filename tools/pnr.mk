# Place and route tool

# Runs repeat exactly only at a fixed thread count.
PNR_THREADS ?= 8

PNR = laypnr -no_splash -exit -threads $(PNR_THREADS)
