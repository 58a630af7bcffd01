7ea6b974788d0196d6bc0dfc2f21bacb3ad83797a4c0b3b1de48765d5fd1dc57  6_finish.def
6286527e608932b2d13f87a7e8a4ce05f234778fd5f4bc62068bbaef629f2007  6_final.v
