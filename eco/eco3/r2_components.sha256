# sha256 of the COMPONENTS section of release 2.0's routed DEF (run signoff-5), fill included,
# written by: sed -n '/^COMPONENTS /,/^END COMPONENTS/p' build/r2/eco/ponrx.def | sha256sum
d45a4601343c01e172d76c9669d59b67c3da481d88d3afb2483088df3f02499c  r2/eco/ponrx.def COMPONENTS
