"""Reference model of the scan-offload card."""
