860b48a5285642c00c4dbfc2c110656b1964da9d2b1c470b9231301e25f6ab52  6_finish.def
6f54c4ae2b891010cd61a4f3f3cec0a03c8e5d2bb208ce89f702bf59d4cf1911  6_final.v
