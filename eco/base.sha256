62815ef27cf66f781263920a2879bd38d128c873164b9fcb0165e683dfe4437d  build/fmc_part/final/fmc_part.def
1370c317b8314b31a73103480fdddc28c05fca73dd295107561fac80423ce85a  build/fmc_part/final/fmc_part.v
3f2d0f041e7887f252b8cdd447577c6a20c547792edd6429130277a4cf784c1f  build/fmc_top/final/fmc_top.def
ad8258e8e38f809658b28baa37e71f5daf69c8f3cf891ce9370e242a5b61cace  build/fmc_top/final/fmc_top.v
