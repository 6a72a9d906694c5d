-GLANES=7
-f tests/unit/lnk_datapath.f
