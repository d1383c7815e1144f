set sdc_mode func
source constraints/ais_detector.sdc
