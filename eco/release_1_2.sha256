edb493d6005267b64e6446f722e128af846909c54fc4c5abe3cc09b8ae7cf80b  6_finish.def
2160e891cddc9d96c1fee6fc44bc4cd048a402888a7ee433188930487b2fb467  6_final.v
