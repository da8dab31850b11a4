bb30c37942365981784c3d0c2fc6da5ce8f26154e939b48eec8dbbc47e27b9be  build/fmc_part_v2/final/fmc_part.def
6ee53c3cf7a93a2e670e9be0f73ac4dade91d3d7c00cfd7581bf7007b8feb1cd  build/fmc_part_v2/final/fmc_part.v
138ecb6e92904b06cb47d1618914d4c0d5430fa8e59a1b83d0397731000e0d9f  build/fmc_top_v2/final/fmc_top.def
4d585f0079c8b4508d7a545087e18798145c8f6907e17c04298ed2c8bbac0be6  build/fmc_top_v2/final/fmc_top.v
