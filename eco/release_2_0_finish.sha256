084acc87f719802d29488e2fe062aa887b4dd91fb4946ab244241657b508d71c  6_finish.def
9a449f989144969fdf772a9ae861782b95fd9de19cb15c96ea5e4ccea9fd28a8  6_final.v
