"""Reference model of the AIS burst detector data path."""
