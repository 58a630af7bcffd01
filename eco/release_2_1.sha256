bde8d066443bec095be85940bcbd27d2daa6cb0fce6324e01bd701a726f58b6e  6_finish.def
a70d1c94b69f7142f4f6cf6750056fcc9dce1f4554bd478daf8a445056ed1159  6_final.v
