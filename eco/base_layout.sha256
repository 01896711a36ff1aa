08563fdaf0c66c6a7825e4acb8959ea25149782c7b22617f5017b488079e2732  build/flow/final/sterna_csc.def
