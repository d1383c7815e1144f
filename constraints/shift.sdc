set sdc_mode shift
source constraints/ais_detector.sdc
