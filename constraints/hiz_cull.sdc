# The layout flow times functional mode with scan_en free, so that shift paths get hold repair.
set ::scan_en_free 1
source constraints/func.sdc
